# ============================================================================
# eqcheck.mk: equivalence of a level's netlist with its RTL
# ============================================================================

# These run inside the stock flow's make, like the synthesis step. eqcheck
# refuses a path through a symbolic link and any input in its working folder,
# so it runs in the real path of EQUIV_DIR with its inputs one folder below.

EQUIV_DIR      ?= $(LEVEL_BUILD_DIR)/equivalence
EQUIV_NETLIST  ?= $(HANDOFF_DIR)/final.v
EQUIV_HINTS    ?= $(SYNTH_DIR)/stages
EQUIV_THREADS  ?= 4
EQUIV_BUDGET_S ?= 300
EQUIV_EXPECT   ?= pass
PLACED_NETLIST ?= $(LEVEL_BUILD_DIR)/placed.v

# ---------------------------------------------------------------- scan
# The comparison holds scan off. The chains' outputs, which the RTL ties to 0
# and the stitched chains drive in the netlist, are taken off both sides.
EQUIV_SCAN_OUTPUTS   = scan_out
EQUIV_SCAN_CONSTANTS = scan_en=0 scan_mode=0

# The libraries of synthesis, in which each partition's view takes the place
# of its RTL, so that the top compares the partitions at their pins. The
# synthesis stages name the partitions as cells of these views, and eqcheck
# leaves the stages out where the reference makes them black boxes instead.
EQUIV_LIB_FILES = $(SYNTH_LIB_FILES)

.PHONY: do-equivalence do-placed-netlist

# ---------------------------------------------------------------- check
do-equivalence:
	test -s $(EQUIV_NETLIST) || { echo "equivalence: no netlist $(EQUIV_NETLIST)"; exit 1; }
	test -s $(EQUIV_HINTS)/ladder.txt || { echo "equivalence: no synthesis stages in $(EQUIV_HINTS)"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in

	set -- $(VERILOG_TOP_PARAMS); parameters=""; \
	while [ $$# -ge 2 ]; do parameters="$$parameters -G $$1=$$2"; shift 2; done; \
	cd $(EQUIV_DIR) && $(SYNTH_EXE) ref --top $(DESIGN_NAME) \
	  $(addprefix --lib ,$(EQUIV_LIB_FILES)) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --ignore-assertions $$parameters \
	  $(addprefix -y ,$(RTL_SEARCH_DIRS)) -o in/reference.v --findings in/findings.txt \
	  $(VERILOG_FILES) > reference.log 2>&1 \
	  || { tail -n 20 reference.log; exit 1; }

	python3 $(TOOLS_DIR)/netlist_copy.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v --top $(DESIGN_NAME) \
	  --drop-output $(EQUIV_SCAN_OUTPUTS) $(if $(EQUIV_SPOIL),--spoil)

	python3 $(TOOLS_DIR)/eqcheck_job.py --top $(DESIGN_NAME) --reference in/reference.v --netlist in/netlist.v \
	  --sdc $(SDC_FILE) --lib $(EQUIV_LIB_FILES) --constant $(EQUIV_SCAN_CONSTANTS) \
	  --hints $(EQUIV_HINTS) --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S) \
	  > $(EQUIV_DIR)/job.yaml

# Exit 0 is the only pass. A spoiled netlist must give 1, not equal.
	cd $$(realpath $(EQUIV_DIR)) && { $(TIME_CMD) $(EQUIV_EXE) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
	grep -h 'Verdict:' $(EQUIV_DIR)/run.log | sed 's/^.*Verdict: *//' | cut -c 1-240
	tail -n 1 $(EQUIV_DIR)/run.log
	exit_code=$$(cat $(EQUIV_DIR)/exit_code); \
	case $(EQUIV_EXPECT):$$exit_code in \
	  pass:0) echo "equivalence: $(DESIGN_NAME) netlist equals its RTL" ;; \
	  fail:1) echo "equivalence: the spoiled $(DESIGN_NAME) netlist fails as it must" ;; \
	  *) echo "equivalence: $(DESIGN_NAME) ended with exit $$exit_code, where $(EQUIV_EXPECT) was expected"; exit 1 ;; \
	esac

# ---------------------------------------------------------------- placed netlist
do-placed-netlist:
	mkdir -p $(dir $(PLACED_NETLIST))
	ODB_FILE=$(PLACED_ODB) NETLIST_FILE=$(PLACED_NETLIST) \
	  $(OPENROAD_CMD) -no_splash $(TOOLS_DIR)/placed_netlist.tcl > $(PLACED_NETLIST:.v=.log) 2>&1 \
	  || { tail -n 20 $(PLACED_NETLIST:.v=.log); exit 1; }
	test -s $(PLACED_NETLIST)
