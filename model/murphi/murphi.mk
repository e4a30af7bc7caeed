MURPHI_DIR := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_MODELS := retry_messages retry_pipeline

.PHONY: model
model: $(addprefix $(MURPHI_BUILD)/,$(addsuffix .log,$(MURPHI_MODELS)))

$(MURPHI_BUILD)/%.c: $(MURPHI_DIR)/%.m
	mkdir -p $(MURPHI_BUILD)
	rumur --threads 4 --deadlock-detection stuck $< --output $@

$(MURPHI_BUILD)/%.bin: $(MURPHI_BUILD)/%.c
	cc -O2 -mcx16 -pthread $< -o $@

# a run past five minutes counts as a failure
$(MURPHI_BUILD)/%.log: $(MURPHI_BUILD)/%.bin
	timeout 300 $< > $@.run 2>&1 || (tail -n 40 $@.run; exit 1)
	grep -q 'No error found' $@.run
	mv $@.run $@
