# ---------------------------------------------------------------------------
# idle_check.mk   Idle clock gates and SRAM enables of revision B
# ---------------------------------------------------------------------------
# make revb-idle-check [IDLE_CASE_RUN=test]

PYTHON ?= python3

# The idle monitors are bound inside the design, which the sign-off bench
# must not do, so they run on a patched copy of revision B's sources.
IDLE_ROOT    = $(REVB_ROOT)_idle
IDLE_FROM    = $(REVB_ROOT)/src
IDLE_SRC     = $(IDLE_ROOT)/src
IDLE_DESIGN  = designs/dpd_top_revb.json
IDLE_PATCH   = revb/idle_gates_bench.patch
IDLE_MODELS  = $(SIM_MACROS) sim/cells/ICGx1_ASAP7_75t_R.v
IDLE_CASES   = tests/cases/idle_sram_ce_stuck.sed tests/cases/idle_scan_en_stuck.sed
IDLE_MESSAGE = events in the idle window
IDLE_SEED   ?= 1
IDLE_RESULTS = $(IDLE_ROOT)/results.txt

# Both bad inputs stop the bench at the first idle window, so each is run
# once, on the shortest run of the list.
IDLE_CASE_RUN ?= bist_fault

# ---------------------------------------------------------------------------
# Run and file lists
# ---------------------------------------------------------------------------
# The lists follow the design file as sign-off reads it: its sources are
# moved to the copy, the memory and clock gate models stand between the RTL
# and the bench, and the first clock's period is added last to every run.

define IDLE_LISTS_SCRIPT
import json, os, sys

design, source, copy, out = sys.argv[1:5]
with open(design) as stream:
    top = json.load(stream)

def moved(path):
    if not path.startswith(source + "/"):
        sys.exit("error: %s is not under %s" % (path, source))
    return os.path.abspath(copy + path[len(source):])

files = [moved(path) for path in top["files"]]
files += [os.path.abspath(path) for path in sys.argv[5:]]
files += [moved(path) for path in top["bench"]["files"]]
with open(os.path.join(out, "files.f"), "w") as stream:
    stream.write("\n".join(files) + "\n")

period = top["clocks"][0]["period_ns"]
with open(os.path.join(out, "runs.txt"), "w") as stream:
    for number, plusargs in enumerate(top["bench"]["plusargs"], 1):
        tests = [word[len("+test="):] for word in plusargs.split() if word.startswith("+test=")]
        name = tests[0] if tests else "run%d" % number
        stream.write("%s\t%s +period_ns=%s\n" % (name, plusargs, period))
endef
export IDLE_LISTS_SCRIPT

# $(call idle_bench,file list,plusargs,log)
idle_bench = $(call simulate,$(1),dpd_tb,$(IDLE_SEED)) $(SIM_COMMON) $(2) < /dev/null > $(3) 2>&1

# A run passes as sign-off passes it: the last line is BENCH PASS and no line
# is BENCH FAIL. The simulator exits 0 after a failing bench too, so its exit
# status alone passes nothing.
# $(call idle_passed,log)
idle_passed = test "$$(tail -n 1 $(1))" = "BENCH PASS" && ! grep -q '^BENCH FAIL' $(1)

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

.PHONY: revb-idle-check
revb-idle-check:
	$(MAKE) --no-print-directory revb-source

# Patched copy
	rm -rf $(IDLE_SRC) $(IDLE_ROOT)/runs $(IDLE_ROOT)/cases $(IDLE_RESULTS)
	mkdir -p $(IDLE_ROOT)/runs $(IDLE_ROOT)/cases
	cp -r $(IDLE_FROM) $(IDLE_SRC)
	patch -p1 --no-backup-if-mismatch -d $(IDLE_SRC) < $(IDLE_PATCH)
	$(PYTHON) -c "$$IDLE_LISTS_SCRIPT" $(IDLE_DESIGN) $(IDLE_FROM) $(IDLE_SRC) $(IDLE_ROOT) $(IDLE_MODELS)
	@test -s $(IDLE_ROOT)/runs.txt || { echo "error: $(IDLE_DESIGN) lists no run"; exit 1; }
	@touch $(IDLE_RESULTS)

# Every run of the bench
	@while IFS=$$'\t' read -r name plusargs <&3; do \
	  log=$(IDLE_ROOT)/runs/$$name.log; \
	  if $(call idle_bench,$(IDLE_ROOT)/files.f,$$plusargs,$$log) && $(call idle_passed,$$log); then \
	    echo "run $$name: BENCH PASS"; echo "pass $$name" >> $(IDLE_RESULTS); \
	  else \
	    echo "run $$name: failed, see $$log"; grep -m 3 '^ERROR' $$log; echo "fail $$name" >> $(IDLE_RESULTS); \
	  fi; \
	done 3< $(IDLE_ROOT)/runs.txt

# Bad inputs, each an edit of the copy's RTL. An edit that changes no file
# is an error, so that a script which no longer matches cannot pass.
	@plusargs=$$(awk -F '\t' '$$1 == "$(IDLE_CASE_RUN)" { print $$2 }' $(IDLE_ROOT)/runs.txt); \
	test -n "$$plusargs" || { echo "error: $(IDLE_DESIGN) has no run $(IDLE_CASE_RUN)"; exit 1; }; \
	for edit in $(IDLE_CASES); do \
	  name=$$(basename $$edit .sed); \
	  dir=$(IDLE_ROOT)/cases/$$name; \
	  mkdir -p $$dir && cp -r $(IDLE_SRC) $$dir/src || exit 1; \
	  changed=0; \
	  for file in $$dir/src/rtl/*.sv; do \
	    sed -f $$edit $$file > $$file.edited || exit 1; \
	    if cmp -s $$file $$file.edited; then rm $$file.edited; \
	    else diff $$file $$file.edited; mv $$file.edited $$file; changed=1; fi; \
	  done; \
	  if [ $$changed = 0 ]; then \
	    echo "error: $$edit leaves the RTL unchanged"; echo "missed $$name" >> $(IDLE_RESULTS); continue; \
	  fi; \
	  sed 's#^$(abspath $(IDLE_SRC))/#$(abspath $(IDLE_ROOT))/cases/'$$name'/src/#' $(IDLE_ROOT)/files.f > $$dir/files.f; \
	  log=$$dir/$(IDLE_CASE_RUN).log; \
	  $(call idle_bench,$$dir/files.f,$$plusargs,$$log); \
	  if grep -m 1 '^ERROR .*$(IDLE_MESSAGE)' $$log && grep -q '^BENCH FAIL$$' $$log; then \
	    echo "case $$name: run $(IDLE_CASE_RUN) fails"; echo "caught $$name" >> $(IDLE_RESULTS); \
	  else \
	    echo "case $$name: run $(IDLE_CASE_RUN) does not fail on the idle window, see $$log"; \
	    echo "missed $$name" >> $(IDLE_RESULTS); \
	  fi; \
	done

# Summary
	@runs=$$(wc -l < $(IDLE_ROOT)/runs.txt); \
	passed=$$(grep -c '^pass ' $(IDLE_RESULTS)); \
	caught=$$(grep -c '^caught ' $(IDLE_RESULTS)); \
	if [ $$passed = $$runs ] && [ $$caught = $(words $(IDLE_CASES)) ]; then \
	  echo "IDLE CHECK PASS: $$runs runs pass, both cases fail"; \
	else \
	  echo "IDLE CHECK FAIL: $$passed of $$runs runs pass, $$caught of $(words $(IDLE_CASES)) cases fail"; exit 1; \
	fi
