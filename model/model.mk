MODEL_DIR    := model
MODEL_BUILD  := build/model
RUMUR        := rumur
RUMUR_FLAGS  := --threads 4 --colour off --pack-state off
BROKEN_FLAGS := --threads 1 --colour off --pack-state off
MODEL_CC     := cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_LIMIT  := 300

messages.flags := --deadlock-detection stuck
pipeline.flags := --deadlock-detection stuttering

# BROKEN VARIANTS

# Read sees only queued posted writes, not issued ones (the DR-1 case).
messages-queued-only.sed    := /dependency\[p\] := !passes/s/posted\[p\]\.state != P_FREE/posted[p].state = P_QUEUED/
messages-queued-only.expect := non-posted request passed an older posted write of its stream

# Dependency vector ignores STRICT_ORDER.
messages-ignore-strict.sed    := s/dependency\[p\] := !passes/dependency[p] := !pass_pw/
messages-ignore-strict.expect := request taken with STRICT_ORDER passed an older posted write of its stream

# Flush acknowledge keeps released response slots.
messages-slot-leak.sed      := /"fabric side acknowledges flush"/,/^end;/s/free_slot(s);/if slots[s].state != S_RELEASED then free_slot(s); endif;/
messages-slot-leak.expect   := read response with no read outstanding

# Flush acknowledge does not wait for issued posted writes.
messages-early-ack.sed      := /"fabric side acknowledges flush"/,/^==>/{/P_ISSUED/d}
messages-early-ack.expect   := link credits match free entries

# Link reset leaves an issued cut-through write open (the DR-4 case).
messages-open-write.sed     := /"fabric side sees link reset"/,/^end;/{/missing beats poisoned/d}
messages-open-write.expect  := deadlock

# C1 lookup without the bypass from C2.
pipeline-no-bypass.sed      := s/looked := (c2_counts & c2.tag = c1.tag) ? written : count\[c1.tag\];/looked := count[c1.tag];/
pipeline-no-bypass.expect   := collector count differs from responses counted

# C1 looks up the dirty mask from flops only.
pipeline-no-mask-bypass.sed    := s/if c2_writes_mask & c2.tag = c1.tag then/if false then/
pipeline-no-mask-bypass.expect := read released with wrong data

# Dependency vector from the current-cycle valid bits (the DR-2 case).
pipeline-current-valid.sed    := /dependency\[p\] := !pass_pw/s/posted_stays\[p\]/posted_valid[p]/
pipeline-current-valid.expect := dependency names a live older posted write

# Tag freed at release instead of after its entry is read (the DR-3 case).
pipeline-early-free.sed     := s/tags\[c2.tag\].release_pending := true;/tags[c2.tag].release_pending := true; tags[c2.tag].busy := false;/
pipeline-early-free.expect  := tag reused before its entry was read

MODEL_BROKEN := messages-queued-only messages-ignore-strict messages-slot-leak messages-early-ack messages-open-write \
                pipeline-no-bypass pipeline-no-mask-bypass pipeline-current-valid \
                pipeline-early-free

# TARGETS

.PHONY: model
model: $(MODEL_BUILD)/messages.pass $(MODEL_BUILD)/pipeline.pass \
       $(MODEL_BROKEN:%=$(MODEL_BUILD)/%.caught)
	@grep -H 'rules fired in' $(MODEL_BUILD)/*.log

$(MODEL_BUILD)/%.pass: $(MODEL_DIR)/%.m $(MODEL_DIR)/model.mk
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) $($*.flags) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { grep -v 'states explored' $(MODEL_BUILD)/$*.log | tail -n 60; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	touch $@

# A broken variant passes only when its verifier stops with a trace for the
# expected property. A time-out or a failure of another kind fails the target.
# One thread keeps the search breadth first, so the trace is a shortest one.
define model_broken_recipe
	mkdir -p $(MODEL_BUILD)
	sed -e '$($(basename $(@F)).sed)' $< > $(MODEL_BUILD)/$(basename $(@F)).m
	! cmp -s $< $(MODEL_BUILD)/$(basename $(@F)).m
	$(RUMUR) $(BROKEN_FLAGS) $($(firstword $(subst -, ,$(@F))).flags) \
	  --output $(MODEL_BUILD)/$(basename $(@F)).c $(MODEL_BUILD)/$(basename $(@F)).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(basename $(@F)) \
	  $(MODEL_BUILD)/$(basename $(@F)).c -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(basename $(@F)) > $(MODEL_BUILD)/$(basename $(@F)).log 2>&1; \
	  test $$? -eq 1
	grep -q 'error trace for the error' $(MODEL_BUILD)/$(basename $(@F)).log
	grep -qF '$($(basename $(@F)).expect)' $(MODEL_BUILD)/$(basename $(@F)).log
	touch $@
endef

$(MODEL_BUILD)/messages-%.caught: $(MODEL_DIR)/messages.m $(MODEL_DIR)/model.mk
	$(model_broken_recipe)

$(MODEL_BUILD)/pipeline-%.caught: $(MODEL_DIR)/pipeline.m $(MODEL_DIR)/model.mk
	$(model_broken_recipe)
