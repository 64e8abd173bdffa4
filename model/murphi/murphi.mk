MURPHI_BUILD := build/murphi
MURPHI_MODELS := issue_messages commit_pipeline
MURPHI_VERIFIERS := $(addprefix $(MURPHI_BUILD)/,$(MURPHI_MODELS))
MURPHI_LIMIT := 300

.PHONY: model

$(MURPHI_BUILD)/%.c: model/murphi/%.m model/murphi/murphi.mk
	mkdir -p $(MURPHI_BUILD)
	rumur --threads $(THREADS) --pack-state off --output $@ $<

$(MURPHI_VERIFIERS): $(MURPHI_BUILD)/%: $(MURPHI_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a model fails on any error, an unmet cover, or a run past the limit
model: $(MURPHI_VERIFIERS)
	@failed=""; \
	for name in $(MURPHI_MODELS); do \
	    log=$(MURPHI_BUILD)/$$name.log; \
	    start=$$(date +%s); \
	    timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$$name > $$log 2>&1; \
	    status=$$?; \
	    echo "$$name: exit $$status after $$(( $$(date +%s) - start )) s"; \
	    grep -E 'cover|states, .* rules fired|error|Assertion|deadlock' $$log | grep -v 'error trace' | head -20; \
	    if [ $$status -eq 124 ]; then \
	        echo "$$name: ran past $(MURPHI_LIMIT) s"; \
	        failed="$$failed $$name"; \
	    elif [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	        failed="$$failed $$name"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then \
	    echo "model failed:$$failed (logs in $(MURPHI_BUILD))"; \
	    exit 1; \
	fi
