# PROTOCOL MODELS

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --deadlock-detection off --colour off
MODELS := credit_link credit_link_depth4 match_pipe match_pipe_clear reg_handshake

.PHONY: model

model: $(addprefix $(MODEL_BUILD)/,$(MODELS))
	@for m in $(MODELS); do \
	  echo "model $$m"; \
	  if ! $(MODEL_BUILD)/$$m > $(MODEL_BUILD)/$$m.log 2>&1; then \
	    tail -40 $(MODEL_BUILD)/$$m.log; echo "model $$m FAILED"; exit 1; \
	  fi; \
	  grep -q "No error found" $(MODEL_BUILD)/$$m.log || { echo "model $$m gave no verdict"; exit 1; }; \
	  grep -E 'cover|states, [0-9]+ rules fired' $(MODEL_BUILD)/$$m.log; \
	done

# the planned depth, where start credits meet returned credits
$(MODEL_BUILD)/credit_link_depth4.m: model/credit_link.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  DEPTH: 3;/  DEPTH: 4;/' $< > $@
	grep -q '^  DEPTH: 4;' $@

# the matching pipeline in two cuts, each within five minutes
$(MODEL_BUILD)/match_pipe.m: model/match_pipe.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  CLEARS: 1;/  CLEARS: 0;/' -e '/^cover ".*clear/d' $< > $@
	grep -q '^  CLEARS: 0;' $@

$(MODEL_BUILD)/match_pipe_clear.m: model/match_pipe.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  TOKENS: 5;/  TOKENS: 4;/' -e '/^cover "eject slots all reserved"/,/;$$/d' $< > $@
	grep -q '^  TOKENS: 4;' $@

DERIVED_MODELS := credit_link_depth4 match_pipe match_pipe_clear

$(addprefix $(MODEL_BUILD)/,$(addsuffix .c,$(DERIVED_MODELS))): $(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
