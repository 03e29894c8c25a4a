# ----------------------------------------------------------------------------
# Makefile : protocol model checking runs
# ----------------------------------------------------------------------------

ROOT    := $(abspath $(CURDIR)/..)
BUILD   := $(ROOT)/build/model
MODELS  := record_stream history_pipeline
THREADS := 4
LIMIT   := 300

.PHONY: model rumur $(MODELS)

model: $(MODELS)

# rumur is the Debian package of the same name; it is installed here on first
# use, so the target needs apt and root on a fresh machine.
rumur:
	@command -v rumur >/dev/null 2>&1 || apt-get install -y rumur || \
	  (apt-get update && apt-get install -y rumur)
	@command -v rumur >/dev/null 2>&1

# A run that errs, or passes the time limit, fails the target.
$(MODELS): %: rumur
	@mkdir -p $(BUILD)
	rumur --threads $(THREADS) --output $(BUILD)/$@.c $(CURDIR)/$@.m
	cc -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E 'states, .* rules fired' $(BUILD)/$@.log | sed 's/^[[:space:]]*/$@: /'; \
	echo "$@: $$((end - start)) s, exit $$status"; \
	test $$status -eq 0 && grep -q 'No error found' $(BUILD)/$@.log
