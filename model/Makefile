# ----------------------------------------------------------------------------
# Makefile  Build and run the replay protocol models
# ----------------------------------------------------------------------------

BUILD   ?= ../build/murphi
THREADS ?= 4
LIMIT   ?= 300
RUMUR   ?= rumur
CC      ?= cc

RUMUR_FLAGS = --threads $(THREADS) --pack-state off
CFLAGS      = -O2 -mcx16

.PHONY: all clean
all: $(BUILD)/replay_msg.pass $(BUILD)/replay_msg_deep.pass $(BUILD)/replay_cycle.pass

$(BUILD):
	mkdir -p $@

# Second message run: one group longer, narrower groups, tracker limit 1
$(BUILD)/replay_msg_deep.m: replay_msg.m | $(BUILD)
	sed -e 's/^  GROUPS  : 3;/  GROUPS  : 4;/' \
	    -e 's/^  QUEUE   : 2;/  QUEUE   : 3;/' \
	    -e 's/^  TRACKER : 2;/  TRACKER : 1;/' \
	    -e 's/^  WIDE    : true;/  WIDE    : false;/' $< > $@
	grep -q '^  GROUPS  : 4;' $@

$(BUILD)/replay_msg.c: replay_msg.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuck --output $@ $<

$(BUILD)/replay_msg_deep.c: $(BUILD)/replay_msg_deep.m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuck --output $@ $<

# The cycle rule always fires, so a dead pipeline shows as stuttering.
$(BUILD)/replay_cycle.c: replay_cycle.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuttering --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only when the verifier exits 0 within the limit and says so.
$(BUILD)/%.pass: $(BUILD)/%
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	grep -A4 'State Space Explored' $(BUILD)/$*.log | grep states | tee $@

clean:
	rm -f $(BUILD)/replay_msg* $(BUILD)/replay_cycle*
