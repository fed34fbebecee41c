MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= $(THREADS)
MODEL_SECONDS ?= 300

# generate, compile and run one model: name source
define model_check
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $(MODEL_DIR)/$(1).c $(2)
	cc -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@rc=0; timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || rc=$$?; \
	tail -n 4 $(MODEL_DIR)/$(1).log; \
	if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
	  echo "model $(1) failed (exit $$rc), see $(MODEL_DIR)/$(1).log"; exit 1; fi
endef

# each mutant removes one rule of the design and must be caught with the given message
MODEL_MUTATE = mutate() { \
	  sed -e "$$3" model/$$2.m > $(MODEL_DIR)/$$1.m; \
	  if cmp -s model/$$2.m $(MODEL_DIR)/$$1.m; then echo "mutant $$1 changed nothing"; exit 1; fi; \
	  rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$$1.c $(MODEL_DIR)/$$1.m; \
	  cc -O2 -mcx16 -o $(MODEL_DIR)/$$1 $(MODEL_DIR)/$$1.c -lpthread; \
	  rc=0; timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$1 > $(MODEL_DIR)/$$1.log 2>&1 || rc=$$?; \
	  if [ $$rc -ne 1 ] || ! grep -q "$$4" $(MODEL_DIR)/$$1.log; then \
	    echo "mutant $$1 was not caught (exit $$rc), see $(MODEL_DIR)/$$1.log"; exit 1; fi; \
	  echo "mutant $$1 caught: $$4"; }

.PHONY: model model-tool model-checks model-mutants

model: model-checks model-mutants

model-tool:
	@command -v rumur > /dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "no C compiler (cc)"; exit 1; }
	@mkdir -p $(MODEL_DIR)

model-checks: model-tool
	$(call model_check,messages,model/wcb_messages.m)
	sed -e 's/^  WRITES: 2;/  WRITES: 3;/' -e 's/^  READS: 2;/  READS: 1;/' model/wcb_messages.m > $(MODEL_DIR)/messages_three_writes.m
	@grep -q '^  WRITES: 3;' $(MODEL_DIR)/messages_three_writes.m && grep -q '^  READS: 1;' $(MODEL_DIR)/messages_three_writes.m
	$(call model_check,messages_three_writes,$(MODEL_DIR)/messages_three_writes.m)
	$(call model_check,pipeline,model/wcb_pipeline.m)

model-mutants: model-tool
	@set -e; $(MODEL_MUTATE); \
	mutate messages_no_merge_wait wcb_messages \
	  's/drain_count > 0 & w_count < CHANNEL & !merge_pending(drains\[0\])/drain_count > 0 \& w_count < CHANNEL/' \
	  'merge reached a line after its drain began'; \
	mutate messages_no_queue_check wcb_messages \
	  's/if i < header_count & headers\[i\].id <= read.earlier_writes/if false \& i < header_count/' \
	  'read returned data older'; \
	mutate messages_hold_earlier wcb_messages \
	  's/reads\[i\].state = WAITING & reads\[i\].earlier_writes < id &/reads[i].state = WAITING \&/' \
	  'deadlock'; \
	mutate pipeline_chosen_line_open wcb_pipeline \
	  's/               & !(choose_valid & choose_slot = s) then/               then/' \
	  'port A writes a word'; \
	mutate pipeline_no_drain_wait wcb_pipeline \
	  's/    if drain_wait_valid & !drain_active_valid then/    if false then/; s/      drain_wait_valid := true;/      drain_active_valid := true; drain_active_slot := choose_slot; drain_beat := 0;/; s/    if !drain_wait_valid & scoreboard_count < SB_DEPTH/    if !drain_wait_valid \& !drain_active_valid \& scoreboard_count < SB_DEPTH/' \
	  'port A writes a word'; \
	mutate pipeline_free_early wcb_pipeline \
	  's/^    -- drain read, map read on the first beat and map clear with the last/    if drain_active_valid \& !drain_read \& drain_beat = BEATS - 1 then for o: offset_t do map[drain_active_slot][o] := false; end; slots[drain_active_slot].state := FREE; end;/' \
	  'port A writes a word'; \
	mutate pipeline_hold_earlier wcb_pipeline \
	  's/    if i < read_count & reads\[i\].state = WAITING & reads\[i\].earlier < id/    if i < read_count \& reads[i].state = WAITING/' \
	  'deadlock'; \
	mutate pipeline_no_queue_check wcb_pipeline \
	  's/          if i < header_count & headers\[i\].id <= read.earlier/          if false \& i < header_count/' \
	  'read returned data older'; \
	mutate pipeline_no_scoreboard_check wcb_pipeline \
	  's/          if i < scoreboard_count & line_in_range(scoreboard\[i\], read.first, read.last) then/          if false then/' \
	  'read returned data older'; \
	mutate pipeline_early_retire wcb_pipeline \
	  's/      if stages\[6\].last then/      if false then/; s/      stages\[6\].allocate := stage5_allocate;/      if stages[5].last then for i: 0..HEADER_QUEUE-1 do if i + 1 < header_count then headers[i] := headers[i + 1]; end; end; undefine headers[header_count - 1]; header_count := header_count - 1; if enter_stage2 then entry := entry - 1; end; end;\n&/' \
	  'read returned data older'
