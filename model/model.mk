MODEL_BUILD := $(BUILD)/model
MODEL_LIMIT := 300

# name:model:constants:expectation:cover points left out, with the constants separated by
# commas and the cover points by plus signs
TX_COVERS := tx_fault_declares_a_link_down+tx_fault_on_a_link_not_in_use
RESET_COVERS := no_link_up

MODEL_RUNS := \
    messages:link_messages:::$(TX_COVERS) \
    messages_tx:link_messages:TX_FAULTS=true,LINK_RESETS=false::$(RESET_COVERS) \
    pipeline:distributor_pipeline:: \
    pipeline_two_links:distributor_pipeline:LINKS=2,PACKETS=3:

# planted faults, each on a run that passes without it
MODEL_BROKEN := \
    messages_unarmed:link_messages:ARM_ON_CAUSE=false::$(TX_COVERS) \
    messages_unarmed_tx:link_messages:ARM_ON_CAUSE=false,TX_FAULTS=true,LINK_RESETS=false::$(RESET_COVERS) \
    $(foreach n,1 2 3 4 6 7 8,messages_broken_$(n):link_messages:ARM_ON_CAUSE=true,BROKEN=$(n)::$(TX_COVERS)) \
    messages_broken_5:link_messages:ARM_ON_CAUSE=true,TX_FAULTS=true,LINK_RESETS=false,BROKEN=5::$(RESET_COVERS) \
    pipeline_broken_1:distributor_pipeline:LINKS=2,PACKETS=3,BROKEN=1: \
    $(foreach n,2 3 4 5,pipeline_broken_$(n):distributor_pipeline:BROKEN=$(n):) \
    $(foreach n,6 7,pipeline_broken_$(n):distributor_pipeline:BROKEN=$(n):equivalent) \
    $(foreach n,6 7,pipeline_two_links_broken_$(n):distributor_pipeline:LINKS=2,PACKETS=3,BROKEN=$(n):equivalent)

.PHONY: model model-runs model-broken

# every run goes ahead after a failure, and the target fails at the end if any run failed
define model_runs
	@status=0; for run in $(1); do \
	    IFS=: read -r name file settings expect covers <<< "$$run"; \
	    MODEL_EXPECT=$${expect:-caught} MODEL_UNREACHABLE=$$covers model/check.sh $(MODEL_BUILD) $$file $$name $(MODEL_LIMIT) \
	        $${settings//,/ } || status=1; \
	done; exit $$status
endef

model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed" >&2; exit 1; }
	@command -v cc > /dev/null || { echo "model: cc is not installed" >&2; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rm -f $(MODEL_BUILD)/*.result
	@status=0; \
	$(MAKE) --no-print-directory model-runs || status=1; \
	$(MAKE) --no-print-directory model-broken || status=1; \
	echo "=== model results"; cat $(MODEL_BUILD)/*.result; \
	exit $$status

model-runs:
	mkdir -p $(MODEL_BUILD)
	$(call model_runs,$(MODEL_RUNS))

model-broken:
	mkdir -p $(MODEL_BUILD)
	$(call model_runs,$(MODEL_BROKEN))
