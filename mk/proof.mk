# Carry trim proof

# Prove each trimmed image netlist equal to its join output
.PHONY: prove-trim

prove-trim: prove-trim-long prove-trim-short

prove-trim-%: synth-%
	@test -f $(FLOW)/$*/image.untrimmed.json || { echo "error: $(FLOW)/$*/image.untrimmed.json is missing;" \
		"remove $(FLOW)/$*/synth.stamp and run make synth-$* again"; exit 1; }
	@echo "[proof] $* image"
	$(PYTHON) scripts/prove_trim.py $(FLOW)/$*/image.untrimmed.json $(FLOW)/$*/image.json \
		--top triller_top --work $(FLOW)/$*/proof

# Plant one fault in a copy of the trimmed image netlist, which the proof must refuse
PLANT ?= carry

prove-trim-plant-%: synth-%
	@test -f $(FLOW)/$*/image.untrimmed.json || { echo "error: $(FLOW)/$*/image.untrimmed.json is missing"; exit 1; }
	$(PYTHON) scripts/prove_trim.py $(FLOW)/$*/image.untrimmed.json $(FLOW)/$*/image.json \
		--top triller_top --work $(FLOW)/$*/proof-$(PLANT) --plant $(PLANT)
