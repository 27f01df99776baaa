# ============================================================================
# model.mk
# Protocol model checks run by make model
# ============================================================================

MODEL_SOURCE  := model/protocol
MODEL_OUT     := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# Sed edit that sets one constant of a model
model_set = -e 's/^\(  $(1) *:\).*;/\1 $(2);/'

# Result checks on a verifier's exit code and log
model_expect_pass = if [ $$rc -eq 0 ] && grep -q 'No error found' $(MODEL_OUT)/$(1).log; then echo "PASS $(1)"; else echo "FAIL $(1): exit $$rc, see $(MODEL_OUT)/$(1).log"; exit 1; fi
model_expect_failure = if [ $$rc -ne 0 ] && [ $$rc -ne 124 ] && grep -qF '$(2)' $(MODEL_OUT)/$(1).log; then echo "PASS $(1): counterexample found as expected"; else echo "FAIL $(1): no counterexample, exit $$rc, see $(MODEL_OUT)/$(1).log"; exit 1; fi

# $(1) run name, $(2) model file, $(3) constant edits, $(4) rumur options,
# $(5) message that the run must report, or empty for a clean pass
define model_run
	@echo "== model $(1)"
	sed -e '' $(3) $(MODEL_SOURCE)/$(2) > $(MODEL_OUT)/$(1).m
	$(if $(strip $(3)),! cmp -s $(MODEL_SOURCE)/$(2) $(MODEL_OUT)/$(1).m)
	rumur --threads $(MODEL_THREADS) --colour off $(4) --output $(MODEL_OUT)/$(1).c $(MODEL_OUT)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
	@rc=0; timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1 || rc=$$?; \
	grep -E '^\s+[0-9]+ states, ' $(MODEL_OUT)/$(1).log || true; \
	$(if $(5),$(call model_expect_failure,$(1),$(5)),$(call model_expect_pass,$(1)))
endef

RESIDENCY_ONE_SLOT := $(call model_set,SLOTS,1) $(call model_set,KEY_BUILDS,1)
OVERFULL_BUCKET    := $(call model_set,SLOTS,1)
RELOAD_WAIT        := $(call model_set,SLOTS,1) $(call model_set,TUPLES,4) $(call model_set,PROBES,1) $(call model_set,STREAM_DEPTH,2) $(call model_set,READ_ERRORS,0) $(call model_set,EVENT_DEPTH,1)
HANDSHAKE_RUN      := $(RESIDENCY_ONE_SLOT) $(call model_set,TUPLES,1) $(call model_set,STREAM_DEPTH,1) $(call model_set,HANDSHAKE,1) $(call model_set,APB_RESETS,1)

.PHONY: model
model:
	mkdir -p $(MODEL_OUT)

# Residency messages
	$(call model_run,residency,hje_residency.m,,,)
	$(call model_run,residency_one_slot,hje_residency.m,$(RESIDENCY_ONE_SLOT),,)
	$(call model_run,handshake,hje_residency.m,$(HANDSHAKE_RUN) $(call model_set,CORE_RESETS,1),,)
	$(call model_run,two_core_resets,hje_residency.m,$(HANDSHAKE_RUN) $(call model_set,CORE_RESETS,2) $(call model_set,EVENT_DEPTH,1),,)
	$(call model_run,overfull_bucket,hje_residency.m,$(OVERFULL_BUCKET),,)
	$(call model_run,reload_wait,hje_residency.m,$(RELOAD_WAIT),,)
	$(call model_run,slot_reads,hje_residency.m,$(OVERFULL_BUCKET) $(call model_set,SLOT_TUPLES,1),,)

# Residency counterexamples
	$(call model_run,late_truncation,hje_residency.m,$(RESIDENCY_ONE_SLOT) $(call model_set,TRUNCATE_LATE,1),,probe missed a build accepted before it)
	$(call model_run,early_read,hje_residency.m,$(RESIDENCY_ONE_SLOT) $(call model_set,WRITE_WAIT,0),,reload read data that was not appended)
	$(call model_run,resend_after_reset,hje_residency.m,$(HANDSHAKE_RUN) $(call model_set,CORE_RESETS,1) $(call model_set,CANCEL_WAIT,0),,command fields changed while the core saw a request)
	$(call model_run,short_core_reset,hje_residency.m,$(HANDSHAKE_RUN) $(call model_set,CORE_RESETS,1) $(call model_set,RESET_FLAG,0),,access from before a core reset executed after it)

# Reload in passes counterexamples
	$(call model_run,early_release,hje_residency.m,$(OVERFULL_BUCKET) $(call model_set,RELEASE_EARLY,1),,released probe missed a build of its reload)
	$(call model_run,no_probe_limit,hje_residency.m,$(OVERFULL_BUCKET) $(call model_set,PROBE_LIMIT,0),,released probe missed a build of its reload)
	$(call model_run,pass_probe_appended,hje_residency.m,$(OVERFULL_BUCKET) $(call model_set,PASS_PROBE_R1,1),,released probe missed a build of its reload)
	$(call model_run,later_read_error,hje_residency.m,$(OVERFULL_BUCKET) $(call model_set,ERROR_CLEAR,0),,pair matched twice)
	$(call model_run,error_release,hje_residency.m,$(OVERFULL_BUCKET) $(call model_set,ERROR_RELEASE,1),,released probe missed a build of its reload)
	$(call model_run,later_overflow_spills,hje_residency.m,$(RELOAD_WAIT) $(call model_set,LATER_WAIT,0),,pair matched twice)
	$(call model_run,occupant_starts_passes,hje_residency.m,$(call model_set,PASS1_OWN,0),,reload in passes of a partition that fits its bucket)
	$(call model_run,whole_stream_wait,hje_residency.m,$(RESIDENCY_ONE_SLOT) $(call model_set,SLOT_TUPLES,1) $(call model_set,SLOT_WAIT,0),,read held by a write to another slot)

# Slice pipeline
	$(call model_run,pipeline,hje_pipeline.m,,--deadlock-detection off,)

# Pipeline counterexamples
	$(call model_run,single_cycle_insert,hje_pipeline.m,$(call model_set,BUILD_CYCLES,1),--deadlock-detection off,access decided before an earlier insert set its valid bit)
	$(call model_run,no_op_barrier,hje_pipeline.m,$(call model_set,OP_BARRIER,0),--deadlock-detection off,probe missed a build accepted before it)
