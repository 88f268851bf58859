# ============================================================================
# model.mk : Murphi model runs for make model
# ============================================================================

# ----------------------------------------------------------------------------
# Tools and settings
# ----------------------------------------------------------------------------

MODEL_SOURCE   := model/murphi
MODEL_BUILD    := build/model
RUMUR          ?= rumur
MODEL_CC       ?= gcc
MODEL_CFLAGS   ?= -O2 -mcx16
MODEL_THREADS  ?= 8
MODEL_TIMEOUT  ?= 300

# ----------------------------------------------------------------------------
# Runs: model file, deadlock search, constant overrides, expected outcome
# ----------------------------------------------------------------------------

# A run passes when the checker finds no error and every cover is hit, or,
# where an error text is given, when the checker stops on exactly that error.
# A run without error flits names the covers it cannot reach (UNHIT, split by
# |). It passes when those, and no others, are the only errors.

model_messages_FILE                  := rxb_messages
model_messages_DEADLOCK              := stuck
model_messages_SET                   :=
model_messages_EXPECT                := pass

model_messages_errors_FILE           := rxb_messages
model_messages_errors_DEADLOCK       := stuck
model_messages_errors_SET            := CREDITS=2 SLOTS=6 QUEUE_DEPTH=4 ERRORS=3
model_messages_errors_EXPECT         := pass

# one VOQ keeps the loan run within the time-out, loans change no queue
model_messages_loans_FILE            := rxb_messages
model_messages_loans_DEADLOCK        := stuck
model_messages_loans_SET             := RESERVE=2 LOAN_LIMIT=1 SLOTS=10 QUEUE_DEPTH=8 BUCKETS=1
model_messages_loans_EXPECT          := pass

# two loans per VC, error flits left to messages_loans
model_messages_loans2_FILE           := rxb_messages
model_messages_loans2_DEADLOCK       := stuck
model_messages_loans2_SET            := RESERVE=3 LOAN_LIMIT=2 SLOTS=11 QUEUE_DEPTH=9 BUCKETS=1 ERRORS=0
model_messages_loans2_EXPECT         := pass
model_messages_loans2_UNHIT          := uncredited flit found room|uncredited flit dropped|credited flit dropped after an uncredited one got in|two completions from one flit|orphan flit dropped|over-long packet closed

model_queue_pipeline_FILE            := rxb_queue_pipeline
model_queue_pipeline_DEADLOCK        := stuttering
model_queue_pipeline_SET             :=
model_queue_pipeline_EXPECT          := pass

# broken variants, one per check
model_messages_fault1_FILE           := rxb_messages
model_messages_fault1_DEADLOCK       := stuck
model_messages_fault1_SET            := FAULT=1
model_messages_fault1_EXPECT         := held plus owed never exceeds CREDITS plus loans

model_messages_fault2_FILE           := rxb_messages
model_messages_fault2_DEADLOCK       := stuck
model_messages_fault2_SET            := FAULT=2
model_messages_fault2_EXPECT         := credit pulse at a router that is held in reset

model_messages_fault3_FILE           := rxb_messages
model_messages_fault3_DEADLOCK       := stuck
model_messages_fault3_SET            := FAULT=3
model_messages_fault3_EXPECT         := credits conserved per VC

model_messages_fault4_FILE           := rxb_messages
model_messages_fault4_DEADLOCK       := stuck
model_messages_fault4_SET            := FAULT=4
model_messages_fault4_EXPECT         := deadlock

# loan variants at the loan run's sizes, without error flits
model_messages_fault5_FILE           := rxb_messages
model_messages_fault5_DEADLOCK       := stuck
model_messages_fault5_SET            := FAULT=5 $(model_messages_loans_SET) ERRORS=0
model_messages_fault5_EXPECT         := router holds at most CREDITS

model_messages_fault6_FILE           := rxb_messages
model_messages_fault6_DEADLOCK       := stuck
model_messages_fault6_SET            := FAULT=6 $(model_messages_loans_SET) ERRORS=0
model_messages_fault6_EXPECT         := legal flit dropped for want of a credit

model_messages_fault7_FILE           := rxb_messages
model_messages_fault7_DEADLOCK       := stuck
model_messages_fault7_SET            := FAULT=7 $(model_messages_loans_SET) ERRORS=0
model_messages_fault7_EXPECT         := reserve plus loans out equals RESERVE

model_messages_fault8_FILE           := rxb_messages
model_messages_fault8_DEADLOCK       := stuck
model_messages_fault8_SET            := FAULT=8 $(model_messages_loans_SET) ERRORS=0
model_messages_fault8_EXPECT         := deadlock

model_messages_fault9_FILE           := rxb_messages
model_messages_fault9_DEADLOCK       := stuck
model_messages_fault9_SET            := FAULT=9 $(model_messages_loans_SET) ERRORS=0
model_messages_fault9_EXPECT         := credits conserved per VC

# reserve one credit above the bound of SLOTS - HOLD_FREE
model_messages_bound_FILE            := rxb_messages
model_messages_bound_DEADLOCK        := stuck
model_messages_bound_SET             := RESERVE=2 LOAN_LIMIT=1 SLOTS=9 QUEUE_DEPTH=8 BUCKETS=1 ERRORS=0
model_messages_bound_EXPECT          := held plus issued within SLOTS - HOLD_FREE

model_queue_pipeline_fault1_FILE     := rxb_queue_pipeline
model_queue_pipeline_fault1_DEADLOCK := stuttering
model_queue_pipeline_fault1_SET      := FAULT=1 BANK_SLOTS=4 SLOTS=8 CREDITS=3 EXPECTED=7 ERRORS=0 BUCKETS=1
model_queue_pipeline_fault1_EXPECT   := read and write on one bank at one edge

model_queue_pipeline_fault2_FILE     := rxb_queue_pipeline
model_queue_pipeline_fault2_DEADLOCK := stuttering
model_queue_pipeline_fault2_SET      := FAULT=2
model_queue_pipeline_fault2_EXPECT   := slot in exactly one owner

model_queue_pipeline_fault3_FILE     := rxb_queue_pipeline
model_queue_pipeline_fault3_DEADLOCK := stuttering
model_queue_pipeline_fault3_SET      := FAULT=3
model_queue_pipeline_fault3_EXPECT   := two writes on one link macro port

model_queue_pipeline_fault4_FILE     := rxb_queue_pipeline
model_queue_pipeline_fault4_DEADLOCK := stuttering
model_queue_pipeline_fault4_SET      := FAULT=4
model_queue_pipeline_fault4_EXPECT   := deadlock

# the plan as first written, and sizes below the stated bounds
model_messages_plan1_FILE            := rxb_messages
model_messages_plan1_DEADLOCK        := stuck
model_messages_plan1_SET             := PLAN=1
model_messages_plan1_EXPECT          := flit sent without a credit was accepted

model_messages_plan2_FILE            := rxb_messages
model_messages_plan2_DEADLOCK        := stuck
model_messages_plan2_SET             := PLAN=2
model_messages_plan2_EXPECT          := credits conserved per VC

model_messages_credits2_FILE         := rxb_messages
model_messages_credits2_DEADLOCK     := stuck
model_messages_credits2_SET          := RESERVE=2 LOAN_LIMIT=1 CREDITS=2 SLOTS=8 QUEUE_DEPTH=6 BUCKETS=1 ERRORS=0
model_messages_credits2_EXPECT       := router holds at most CREDITS

model_queue_pipeline_plan1_FILE      := rxb_queue_pipeline
model_queue_pipeline_plan1_DEADLOCK  := stuttering
model_queue_pipeline_plan1_SET       := PLAN=1
model_queue_pipeline_plan1_EXPECT    := last flit of a VOQ is not its tail

model_queue_pipeline_plan2_FILE      := rxb_queue_pipeline
model_queue_pipeline_plan2_DEADLOCK  := stuttering
model_queue_pipeline_plan2_SET       := PLAN=2
model_queue_pipeline_plan2_EXPECT    := last flit of a VOQ is not its tail

model_queue_pipeline_prefetch1_FILE     := rxb_queue_pipeline
model_queue_pipeline_prefetch1_DEADLOCK := stuttering
model_queue_pipeline_prefetch1_SET      := PREFETCH=1
model_queue_pipeline_prefetch1_EXPECT   := no free slot for an accepted flit

model_queue_pipeline_fifo1_FILE      := rxb_queue_pipeline
model_queue_pipeline_fifo1_DEADLOCK  := stuttering
model_queue_pipeline_fifo1_SET       := COMPLETIONS=1
model_queue_pipeline_fifo1_EXPECT    := completion FIFO overflow

MODEL_RUNS         := messages messages_errors messages_loans messages_loans2 queue_pipeline
MODEL_FAULT_RUNS   := messages_fault1 messages_fault2 messages_fault3 messages_fault4 \
                      messages_fault5 messages_fault6 messages_fault7 messages_fault8 \
                      messages_fault9 messages_bound \
                      queue_pipeline_fault1 queue_pipeline_fault2 queue_pipeline_fault3 \
                      queue_pipeline_fault4
MODEL_FINDING_RUNS := messages_plan1 messages_plan2 messages_credits2 queue_pipeline_plan1 \
                      queue_pipeline_plan2 queue_pipeline_prefetch1 queue_pipeline_fifo1

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: model model-faults model-findings model-clean

# each checker takes MODEL_THREADS cores, so runs go one at a time
.NOTPARALLEL: model model-faults model-findings

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.result)
	@cat $^

model-faults: $(MODEL_FAULT_RUNS:%=$(MODEL_BUILD)/%.result)
	@cat $^

model-findings: $(MODEL_FINDING_RUNS:%=$(MODEL_BUILD)/%.result)
	@cat $^

model-clean:
	rm -rf $(MODEL_BUILD)

# ----------------------------------------------------------------------------
# One run: copy with constants set, generate, compile, check, judge
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.result: $(MODEL_SOURCE)/rxb_messages.m $(MODEL_SOURCE)/rxb_queue_pipeline.m $(MODEL_SOURCE)/model.mk
	@test -n "$(model_$*_FILE)" || { echo "$*: no such model run"; exit 1; }
	@command -v $(RUMUR) > /dev/null || { echo "$*: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@rm -f $@
	@cp $(MODEL_SOURCE)/$(model_$*_FILE).m $(MODEL_BUILD)/$*.m
	@for setting in $(model_$*_SET); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^\(  $$name *:\) *[0-9]*;/\1 $$value;/" $(MODEL_BUILD)/$*.m; \
	  grep -q "^  $$name *: $$value;" $(MODEL_BUILD)/$*.m || { echo "$*: constant $$name not set"; exit 1; }; \
	done
	@$(RUMUR) --quiet --colour off --threads $(MODEL_THREADS) \
	  --deadlock-detection $(model_$*_DEADLOCK) \
	  --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@status=0; \
	start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	wall=$$(( $$(date +%s) - start )); \
	figures=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired in \([0-9]*\)s\.$$/\1 \2 \3/p' $(MODEL_BUILD)/$*.log); \
	if [ "$$status" = 124 ]; then \
	  verdict="FAIL timed out after $(MODEL_TIMEOUT) s"; \
	elif [ -z "$$figures" ]; then \
	  verdict="FAIL no summary in $(MODEL_BUILD)/$*.log"; \
	elif [ "$(model_$*_EXPECT)" = pass ]; then \
	  unhit=$$(sed -n 's/^[[:space:]]*cover "\(.*\)" not hit$$/\1/p' $(MODEL_BUILD)/$*.log | sort); \
	  expected=$$(printf '%s\n' '$(model_$*_UNHIT)' | tr '|' '\n' | sed '/^$$/d' | sort); \
	  errors=$$(sed -n 's/^[[:space:]]*\([0-9]*\) error(s) found\.$$/\1/p' $(MODEL_BUILD)/$*.log); \
	  if [ -z "$$expected" ] && [ "$$status" = 0 ] && grep -q "No error found" $(MODEL_BUILD)/$*.log && [ -z "$$unhit" ]; then \
	    verdict="PASS"; \
	  elif [ -n "$$expected" ] && [ "$$status" = 1 ] && [ "$$unhit" = "$$expected" ] \
	       && [ "$$errors" = "$$(printf '%s\n' "$$expected" | wc -l)" ] && ! grep -q "error trace" $(MODEL_BUILD)/$*.log; then \
	    verdict="PASS, $$errors covers out of reach as listed"; \
	  else \
	    verdict="FAIL see $(MODEL_BUILD)/$*.log"; \
	  fi; \
	elif [ "$$status" = 1 ] && grep -qF '$(model_$*_EXPECT)' $(MODEL_BUILD)/$*.log; then \
	  verdict="PASS stopped on: $(model_$*_EXPECT)"; \
	else \
	  verdict="FAIL expected: $(model_$*_EXPECT)"; \
	fi; \
	set -- $$figures; \
	line=$$(printf '%-26s %10s states %11s rules %4s s %4s s wall  %s' $* "$$1" "$$2" "$$3" "$$wall" "$$verdict"); \
	case "$$verdict" in PASS*) echo "$$line" > $@ ;; *) echo "$$line"; exit 1 ;; esac
