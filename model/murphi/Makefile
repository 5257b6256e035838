MODELS := store_messages store_pipeline
CC ?= cc
CFLAGS := -O2 -mcx16
THREADS ?= 4
TIMEOUT ?= 300

build ?= ../../build/murphi

.PHONY: all clean $(MODELS)

all: $(MODELS)

$(build)/%.c: %.m | $(build)
	rumur --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(build)/%: $(build)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(MODELS): %: $(build)/%
	timeout $(TIMEOUT) ./$(build)/$@ > $(build)/$@.log 2>&1; status=$$?; \
	tail -n 6 $(build)/$@.log; \
	if [ $$status -ne 0 ]; then echo "$@: FAIL (exit $$status)"; exit 1; fi; \
	grep -q "No error found" $(build)/$@.log || { echo "$@: FAIL"; exit 1; }; \
	echo "$@: PASS"

$(build):
	mkdir -p $@

clean:
	rm -rf $(build)
