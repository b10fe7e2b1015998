# ============================================================================
# gates.mk: front-end clock gate check on the bench
# ============================================================================

GATES_DIR     := $(BUILD_DIR)/gates
SIMULATE      ?= $(TOOLS_DIR)/simulate.sh
GATES_TIMEOUT ?= 300
GATES_NETLIST ?= $(BUILD_DIR)/fte_front/results/final.v

# Each spoiled copy of the front end must fail on its own rule
GATES_FAULTS  ?= test-pin:test-pin host-loading:host-second

gate_check = SIMULATE=$(SIMULATE) $(PYTHON) tests/scripts/gate_check.py --timeout $(GATES_TIMEOUT) \
  --design $(SOURCE_DIR)/designs/fte.json

.PHONY: gate-check gate-check-netlist gate-check-faults

gate-check: sources
	$(gate_check) --work $(GATES_DIR)/rtl

# The routed front end in place of its RTL, the rest of the design as RTL
gate-check-netlist: sources
	test -s $(GATES_NETLIST) || { echo "no routed netlist of the front end: $(GATES_NETLIST)"; exit 1; }
	$(gate_check) --netlist $(GATES_NETLIST) --work $(GATES_DIR)/netlist

gate-check-faults: sources
	mkdir -p $(GATES_DIR)/faults
	for fault in $(GATES_FAULTS); do \
	  name=$${fault%%:*}; rule=$${fault#*:}; \
	  log=$(GATES_DIR)/faults/$$name.log; \
	  $(gate_check) --work $(GATES_DIR)/faults/$$name --mutate $$name > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "^  GATE FAIL $$rule " $$log; then \
	    tail -n 20 $$log; echo "gate check gave $$status on the front end spoiled by $$name"; exit 1; \
	  fi; \
	  grep '^spoiled copy' $$log; grep -m 1 "^  GATE FAIL $$rule " $$log; \
	  echo "gate check fails on the spoiled front end as it must ($$name)"; \
	done
