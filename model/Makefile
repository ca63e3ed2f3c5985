# Murphi models of the bus link protocol and the load/store pipeline

BUILD  := ../build/model
RUMUR  := rumur --threads 4
CFLAGS := -O2 -mcx16

PROTOCOL_SWITCHES := VICTIM_BEFORE_REQUEST SNOOP_AFTER_VICTIM ACK_AFTER_DATA SNOOP_HELD_IN_FILL DIR_SNOOP_AFTER_FILL
PIPELINE_SWITCHES := LOAD_OLDER_ONLY MERGE_AFTER_CHECK DRAIN_HOLD DRAIN_OTHER_BANK REPLAY_CANCELS_YOUNGER \
                     MERGE_AT_CORRECTION SNOOP_DRAINS_FIRST VICTIM_DRAINS_FIRST CORRECT_BEFORE_SEND

.PHONY: all switches clean

all: $(BUILD)/l1d_protocol.log $(BUILD)/l1d_pipeline.log

# A verifier that reports an error, crashes or runs past five minutes fails the build.
$(BUILD)/%.log: %.m
	mkdir -p $(BUILD)
	$(RUMUR) $< --output $(BUILD)/$*.c
	gcc $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	timeout 300 $(BUILD)/$* > $(BUILD)/$*.out 2>&1 || { tail -40 $(BUILD)/$*.out; exit 1; }
	grep -q "No error found" $(BUILD)/$*.out
	mv $(BUILD)/$*.out $@
	grep -A2 "State Space Explored" $@

# Each rule switch set false in a copy must give a counterexample.
switches:
	mkdir -p $(BUILD)/switches
	set -e; for s in $(PROTOCOL_SWITCHES:%=l1d_protocol:%) $(PIPELINE_SWITCHES:%=l1d_pipeline:%); do \
	  model=$${s%%:*}; switch=$${s#*:}; copy=$(BUILD)/switches/$$switch; \
	  sed "s/^\(  $$switch *: \)true/\1false/; s/^\(  IDLE_CHECK *: \)true/\1false/" $$model.m > $$copy.m; \
	  grep -q "^  $$switch *: false" $$copy.m; \
	  $(RUMUR) $$copy.m --output $$copy.c > /dev/null; \
	  gcc $(CFLAGS) -o $$copy $$copy.c -lpthread; \
	  if timeout 300 $$copy > $$copy.log 2>&1; then echo "$$switch: no counterexample"; exit 1; fi; \
	  grep -q "error trace" $$copy.log; \
	  echo "$$switch: $$(grep -E "failed" $$copy.log | head -1 | sed "s/^[[:space:]]*//")"; \
	done

clean:
	rm -rf $(BUILD)
