# ============================================================================
# Makefile : rumur runs of the protocol models
# ============================================================================

BUILD   ?= ../build/model
THREADS ?= 4
LIMIT   ?= 300

RUMUR   := rumur --threads $(THREADS) --pack-state off --set-capacity 4000000000
CC      := cc -O2 -mcx16
HERE    := $(abspath .)

# ----------------------------------------------------------------------------
# Runs: name, model, constant changes, expected result
# ----------------------------------------------------------------------------
# A pass run must end with "No error found". A counterexample run keeps a rule
# of the plan switched off and must stop on the named property.

PASS    := pipeline activation_two_cores activation_two_ids
COUNTER := pipeline_take_between pipeline_direct_vs_winner \
           activation_no_retarget_wait activation_no_priority_wait

pipeline_src                    := pipeline.m
pipeline_sed                    :=
pipeline_take_between_src       := pipeline.m
pipeline_take_between_sed       := -e 's/FOLLOW_ON_DIRECT : true/FOLLOW_ON_DIRECT : false/' \
                                   -e 's/CHECK_QUIET      : true/CHECK_QUIET      : false/'
pipeline_take_between_expect    := double delivery or delivery of a cleared ID
pipeline_direct_vs_winner_src   := pipeline.m
pipeline_direct_vs_winner_sed   := -e 's/DIRECT_VS_QUARTER : true/DIRECT_VS_QUARTER : false/'
pipeline_direct_vs_winner_expect := pending bits equal the reference

activation_two_cores_src        := activation.m
activation_two_cores_sed        :=
activation_two_ids_src          := activation.m
activation_two_ids_sed          := -e 's/CORES           : 2/CORES           : 1/' \
                                   -e 's/IDS             : 1/IDS             : 2/' \
                                   -e 's/WRITE_PRIORITY  : false/WRITE_PRIORITY  : true/' \
                                   -e 's/DELIVERY_DEPTH  : 1/DELIVERY_DEPTH  : 2/' \
                                   -e 's/NEST_DEPTH      : 1/NEST_DEPTH      : 2/'
activation_no_retarget_wait_src    := activation.m
activation_no_retarget_wait_sed    := -e 's/WAIT_RETARGET   : true/WAIT_RETARGET   : false/'
activation_no_retarget_wait_expect := an interrupt is pending at one core at most
activation_no_priority_wait_src    := activation.m
activation_no_priority_wait_sed    := -e 's/WAIT_PRIORITY   : true/WAIT_PRIORITY   : false/'
activation_no_priority_wait_expect := delivered twice for one SET, or after its CLEAR

.PHONY: all
all: $(PASS:%=$(BUILD)/%.pass) $(COUNTER:%=$(BUILD)/%.counter)
	@echo "model: all runs as expected"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
$(BUILD)/%.m: $(HERE)/pipeline.m $(HERE)/activation.m Makefile
	mkdir -p $(BUILD)
	sed -e '' $($*_sed) $(HERE)/$($*_src) > $@

$(BUILD)/%.log: $(BUILD)/%.m
	$(RUMUR) --output $(BUILD)/$*.c $<
	$(CC) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	( time timeout $(LIMIT) $(BUILD)/$* ) > $@ 2>&1 ; \
	  status=$$? ; if [ $$status -eq 124 ] ; then echo "$*: did not finish in $(LIMIT) s" ; exit 1 ; fi ; true

$(BUILD)/%.pass: $(BUILD)/%.log
	@grep -q "No error found" $< || { echo "$*: FAILED, see $<" ; grep -A2 "error trace for" $< ; exit 1 ; }
	@grep -A2 "State Space Explored" $< | tail -1 | sed "s/^[[:space:]]*/$*: /"
	@touch $@

$(BUILD)/%.counter: $(BUILD)/%.log
	@grep -q "$($*_expect)" $< || { echo "$*: expected counterexample not found, see $<" ; exit 1 ; }
	@echo "$*: counterexample as expected ($($*_expect))"
	@touch $@

.PHONY: clean
clean:
	rm -rf $(BUILD)

.PRECIOUS: $(BUILD)/%.m $(BUILD)/%.log
