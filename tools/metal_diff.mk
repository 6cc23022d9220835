# CHANGED REGISTERS OF THE METAL REVISION
# The equivalence checker compares the patched netlist with the derivative's
# register by register (--paired). Exit 1 with a complete list of differing
# points is the expected answer. Exit 0 would leave nothing to patch, and
# exit 2 is no answer: both fail. It refuses paths through the build link,
# so it runs in the resolved folder with its inputs one level below.
# A register that only the patched netlist has is cut first (eco/metal_cut.py),
# and its data pin is then one of the points.
METAL_DIFF_DIR = $(FLOW_BUILD)/$(METAL_KEY)_diff
METAL_DIFF_REPORT = $(METAL_DIFF_DIR)/report.json

$(METAL_DIFF_REPORT): $(KEYS)/$(METAL_KEY)_synth.key $(METAL_RESULTS)/1_2_yosys.v $(ECO_DIR)/metal_cut.py
	rm -rf $(METAL_DIFF_DIR)
	mkdir -p $(METAL_DIFF_DIR)/inputs
	python3 $(ECO_DIR)/metal_cut.py --released $(METAL_START_SYNTH) --patched $(METAL_RESULTS)/1_2_yosys.v \
	  --liberty $(METAL_LIBERTY) --out-released $(METAL_DIFF_DIR)/inputs/released.v \
	  --out-patched $(METAL_DIFF_DIR)/inputs/patched.v --map $(METAL_DIFF_DIR)/cut.json
	cd "$$(realpath $(METAL_DIFF_DIR))"; status=0; \
	  $(EQCHECK) inputs/patched.v inputs/released.v --top $(DESIGN) $(addprefix --lib ,$(realpath $(SLOW_LIB_FILES))) \
	    --paired --clock clk_core --clock clk_reg --const scan_en=0 --const scan_mode=0 \
	    --report report.json --log eqcheck.log --threads 4 --wall 900 > eqcheck.out 2>&1 || status=$$?; \
	  grep -h 'NOT-EQUIVALENT\|EQUIVALENT\|points that differ' eqcheck.out | head -n 3; \
	  if [ $$status -ne 1 ]; then echo "metal diff: the comparison ended with exit $$status, not 1"; rm -f report.json; exit 1; fi
