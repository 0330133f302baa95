# Proof that mutant 106 of the sign-off draw cannot reach an output

SBY ?= sby
LIMIT := 2400
BUILD := ../../build/formal/mutant106

# Each name is FILE.TASK of an SBY file here.
PROOFS := readout.prove
FAULTS := readout.beat_data readout.select_window readout.banks_cut

.PHONY: all faults $(PROOFS) $(FAULTS)

all: $(PROOFS)

faults: $(FAULTS)

# A proof passes only when SBY reports PASS. A counterexample, an error, the time
# limit, an engine that returns no answer and a harness port that Yosys had to resize
# all fail.
# The work folder goes first, so that a status left by an earlier run is never read.
$(PROOFS): %:
	@rm -rf $(BUILD)/$@ && mkdir -p $(BUILD)
	@timeout $(LIMIT) $(SBY) -f -d $(BUILD)/$@ $(basename $@).sby $(patsubst .%,%,$(suffix $@)) > $(BUILD)/$@.log 2>&1; \
	code=$$?; status=$$(cut -d' ' -f1 $(BUILD)/$@/status 2>/dev/null); \
	grep -E "summary: (Elapsed clock|engine_0 \()" $(BUILD)/$@.log | sed 's/.*summary: /  /'; \
	if grep -q "Resizing cell port" $(BUILD)/$@/model/design.log 2>/dev/null; then \
		echo "$@: FAIL (a port of the harness and the design differ in width)"; exit 1; \
	fi; \
	if [ "$$status" != PASS ]; then \
		echo "$@: FAIL ($${status:-no status}, exit $$code, 124 is the $(LIMIT) s limit)"; exit 1; \
	fi; \
	echo "$@: PASS"

# A bad input passes here only when SBY reports FAIL with a counterexample trace.
$(FAULTS): %:
	@rm -rf $(BUILD)/$@ && mkdir -p $(BUILD)
	@timeout $(LIMIT) $(SBY) -f -d $(BUILD)/$@ $(basename $@).sby $(patsubst .%,%,$(suffix $@)) > $(BUILD)/$@.log 2>&1; \
	code=$$?; status=$$(cut -d' ' -f1 $(BUILD)/$@/status 2>/dev/null); \
	grep -E "summary: (Elapsed clock|engine_0 \(|  failed assertion)" $(BUILD)/$@.log | sed 's/.*summary: /  /'; \
	if grep -q "Resizing cell port" $(BUILD)/$@/model/design.log 2>/dev/null; then \
		echo "$@: harness and design differ in a port's width, so the counterexample means nothing"; exit 1; \
	fi; \
	if [ "$$status" != FAIL ] || [ ! -f $(BUILD)/$@/engine_0/trace.vcd ]; then \
		echo "$@: no counterexample ($${status:-no status}, exit $$code, 124 is the $(LIMIT) s limit)"; exit 1; \
	fi; \
	echo "$@: counterexample in $(BUILD)/$@/engine_0/trace.vcd"
