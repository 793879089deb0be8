# figures of the correlation record, from the layer RC and stage margin reports of both levels
correlation:
	@python3 flow/correlation.py $(BUILD) detect_partition bullace_mrx

# per-layer values fitted to each level's routed extraction, from the tables of the layer RC check; a
# level left out of FIT_LEVELS keeps the values of the last fit
FIT_RUN ?= the build of commit $(shell git rev-parse --short HEAD)
FIT_LEVELS ?= detect_partition bullace_mrx
layer-rc-fit:
	python3 flow/tech/fit_layer_rc.py flow/tech/layer_rc_fitted.txt "$(FIT_RUN)" \
	    $(foreach level,$(FIT_LEVELS),$(level)=$(BUILD)/$(level)/checks/rc_route.tsv)

.PHONY: correlation layer-rc-fit
