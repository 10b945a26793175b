# MURPHI MODELS
MODEL_DIR := build/model
MODEL_SOURCES := murphi/tmem_messages.m murphi/tmem_pipeline.m murphi/runs.tsv murphi/check.sh
MODEL_RUNS := $(shell awk -F'\t' '!/^\#/ && NF { print $$1 }' murphi/runs.tsv)
MODEL_DESIGN := $(shell awk -F'\t' '!/^\#/ && $$4 == "pass" { print $$1 }' murphi/runs.tsv)
MODEL_FAULTS := $(filter-out $(MODEL_DESIGN),$(MODEL_RUNS))

.PHONY: model model-design model-faults model-clean

# The design runs use two threads each and go one at a time, and the broken
# variants use one thread each and go two at a time.
model:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j1 model-design
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j2 model-faults
	@cat $(MODEL_RUNS:%=$(MODEL_DIR)/%.result)

model-design: $(MODEL_DESIGN:%=$(MODEL_DIR)/%.result)

model-faults: $(MODEL_FAULTS:%=$(MODEL_DIR)/%.result)

$(MODEL_DIR)/%.result: $(MODEL_SOURCES)
	@mkdir -p $(MODEL_DIR)
	status=0; murphi/check.sh $* > $@.new || status=$$?; cat $@.new; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else rm -f $@.new; exit 1; fi

model-clean:
	rm -rf $(MODEL_DIR)
