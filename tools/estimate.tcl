# estimates that read the extraction rules, with each wire's neighbours and layers taken from the
# global routes or the placement; set_layer_rc and set_wire_rc end them, so this comes after those
# estimate_from_rules RULES
proc estimate_from_rules {rules} {
    if {![file readable $rules]} { error "$rules is missing" }
    set_extraction_rules_file $rules
}
