# Partition abstract for the top, rebuilt when the partition's database changes
# The models take their derates from the partition's own constraints.
PIPE_SDC := constraints/lpm_pipe_flow.sdc

HASH_abstract := $(call digest,abstract $(PIPE_ABSTRACT_SOURCE),$(PIPE_DB) $(PIPE_SPEF) $(PIPE_SDC) flow/celaeno_lpm/abstract.tcl)
.PHONY: stage-abstract
stage-abstract: $(STAMPS)/abstract
	@true
$(STAMPS)/abstract: $(call stale,abstract,$(PIPE_ABSTRACT)/lpm_pipe_slow.lib)
	@mkdir -p $(PIPE_ABSTRACT) $(LOG_DIR) $(STAMPS)
	@echo "celaeno_lpm: lpm_pipe abstract from $(PIPE_ABSTRACT_SOURCE)"
	for corner in fast typical slow; do \
	  ABSTRACT_CORNER=$$corner PIPE_SDC=$(PIPE_SDC) ABSTRACT_DB=$(PIPE_DB) ABSTRACT_SPEF=$(PIPE_SPEF) ABSTRACT_DIR=$(PIPE_ABSTRACT) \
	    $(OPENROAD) flow/celaeno_lpm/abstract.tcl > $(LOG_DIR)/abstract_$$corner.log 2>&1 || exit 1; \
	done
	@echo $(HASH_abstract) > $@
