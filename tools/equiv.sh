#!/bin/bash
# Only exit 0 of the checker passes: a difference (1), no answer (2) or a refused input fails.
set -euo pipefail
level=$LEVEL
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sdc=$CONSTRAINTS_DIR/$level/func.sdc
[ -s "$NETLIST" ] || { echo "equivalence $level: FAIL, no netlist $NETLIST"; exit 1; }
[ -s "$STAGES/ladder.txt" ] || { echo "equivalence $level: FAIL, no synthesis stages in $STAGES"; exit 1; }
[ -n "$RESETS" ] || { echo "equivalence $level: FAIL, no reset named"; exit 1; }

# The checker refuses a path through a link and inputs in its working folder, so it runs in the
# real folder with its inputs one folder below.
mkdir -p "$FOLDER"
folder=$(readlink -f "$FOLDER")
rm -rf "$folder/in" "$folder/report.json" "$folder/eqcheck.log"
mkdir -p "$folder/in"

# libraries, SRAMs compared at their pins
comma() { paste -sd , | sed 's/,/, /g'; }
masters=$(echo "source $FLOW_DIR/$level/setup.tcl; puts \$macro_masters" | tclsh)
libraries=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
for master in $masters; do
    libraries="$libraries $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib"
done

# reference and netlist without the scan outputs, to which the layout stitches chains that the RTL lacks
boxes=$(for box in $BLACKBOXES; do echo "--blackbox $box"; done)
gatesyn ref --top "$level" $(printf -- "--lib %s " $libraries) $boxes --remove-port scan_out --threads "$THREADS" \
    --findings "$folder/in/findings.txt" -o "$folder/in/reference.v" $RTL > "$folder/reference.log" 2>&1 \
    || { tail -20 "$folder/reference.log"; echo "equivalence $level: FAIL, no reference"; exit 1; }
awk '
    /^module / { header = $0; open = 1 }
    open && !/^module / { header = header "\n" $0 }
    open && /\);$/ {
        removed += gsub(/\n +scan_out,/, "", header) + gsub(/,\n +scan_out\);/, ");", header)
        print header
        open = 0
        next
    }
    open { next }
    /^ output (\[[0-9]+:0\] )?scan_out;$/ { sub(/output/, "wire"); removed++ }
    { print }
    END { exit removed != 2 }' "$NETLIST" > "$folder/in/netlist.v" \
    || { echo "equivalence $level: FAIL, no scan_out port to take off $NETLIST"; exit 1; }

# The lockup latches of the scan chains are read as buffers from D to Q. The checker finds no partner
# for a latch in the reference and stops on it, and each latch feeds only scan data inputs, which
# scan_en = 0 deselects, so the proof still shows that nothing functional reads them.
awk '
    /^ sg13g2_dllrq_1 / { latch = ""; open = 1 }
    open { latch = latch $0 }
    open && /\);$/ {
        if (!match(latch, /\.D\([^)]*\)/)) exit 1
        data = substr(latch, RSTART + 3, RLENGTH - 4)
        if (!match(latch, /\.Q\([^)]*\)/)) exit 1
        output = substr(latch, RSTART + 3, RLENGTH - 4)
        split(latch, words, " ")
        printf " sg13g2_buf_1 %s (.A(%s), .X(%s));\n", words[2], data, output
        open = 0
        next
    }
    open { next }
    { print }
    END { exit open }' "$folder/in/netlist.v" > "$folder/in/netlist_buffered.v" \
    || { echo "equivalence $level: FAIL, a lockup latch of $NETLIST could not be read"; exit 1; }
mv "$folder/in/netlist_buffered.v" "$folder/in/netlist.v"
cp -rL "$STAGES" "$folder/in/stages"

# Where the reference holds an x that the text leaves open (a read past the end of an array, say), the
# netlist may take any value there. Constant x, such as the default of a case whose branches cover
# every reachable value, is left strict: a proof that needs it fails rather than passes.
golden_x=free
if grep -E "^(x|undriven|full_case|parallel_case) " "$folder/in/findings.txt" | grep -v "^x Const " \
        | sed 's/^/open in the reference: /'; then
    golden_x=dont_care
fi

# clocks and the function mode from the constraints
clocks=$(sed -n 's/^create_clock .*\[get_ports \([A-Za-z0-9_]*\)\].*/\1/p' "$sdc")
[ -n "$clocks" ] || { echo "equivalence $level: FAIL, no clock port in $sdc"; exit 1; }
control_rule=on
if [ "$(grep -cE "^create_(generated_)?clock " "$sdc")" -gt 1 ]; then
    control_rule=off
fi
constants=$(sed -n 's/^set_case_analysis \([01]\) \[get_ports \([A-Za-z0-9_]*\)\].*/\2: \1/p' "$sdc")

sed -e "s|@TOP@|$level|" \
    -e "s|@LIBERTY@|$(printf "'%s'\\n" $libraries | comma)|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CLOCKS@|$(printf "'%s'\\n" $clocks | comma)|" \
    -e "s|@CONTROL_RULE@|$control_rule|" \
    -e "s|@CONSTANTS@|$(echo "$constants" | comma)|" \
    -e "s|@RESETS@|$(printf "%s: 0\\n" $RESETS | comma)|" \
    -e "s|@RESET_CYCLES@|$RESET_CYCLES|" \
    -e "s|@THREADS@|$THREADS|" \
    -e "s|@BUDGET@|$BUDGET|" \
    tools/equiv_job.yaml > "$folder/job.yaml"
cat "$folder/job.yaml"

# the check
status=0
start=$SECONDS
(cd "$folder" && eqcheck --config job.yaml) > "$folder/eqcheck.out" 2>&1 || status=$?
grep -E "Verdict|diagnosis" "$folder/eqcheck.out" | cut -c1-600 | head -20
if [ "$status" -ne 0 ]; then
    echo "equivalence $level: FAIL, exit $status after $((SECONDS - start)) s (log in $folder/eqcheck.out)"
    exit 1
fi
echo "equivalence $level: PASS in $((SECONDS - start)) s"
