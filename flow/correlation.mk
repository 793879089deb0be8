# figures of the correlation record, from the layer RC and stage margin reports of both levels
correlation:
	@python3 flow/correlation.py $(BUILD) detect_partition bullace_mrx

# per-layer values fitted to each level's routed extraction, from the tables of the layer RC check
FIT_RUN ?= the build of commit $(shell git rev-parse --short HEAD)
layer-rc-fit:
	python3 flow/tech/fit_layer_rc.py flow/tech/layer_rc_fitted.txt "$(FIT_RUN)" \
	    detect_partition=$(BUILD)/detect_partition/checks/rc_route.tsv bullace_mrx=$(BUILD)/bullace_mrx/checks/rc_route.tsv

.PHONY: correlation layer-rc-fit
