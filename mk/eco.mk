# 800 MHz grade's ECO: the RLAST check, the register port's acknowledge and
# its view of the core reset on the routed 1.0 top

# The frozen design's sources stay as they are. The patches in eco/ are
# applied to a copy, in this order, which the ECO synthesizes and signs off.
ECO_RTL_PATCHES = eco/rlast_error_rtl.patch eco/register_ack_rtl.patch \
  eco/core_reset_view_rtl.patch
ECO_PATCHES = eco/rlast_error_bench.patch eco/rlast_error_rtl.patch \
  eco/register_ack_rtl.patch eco/register_ack_bench.patch \
  eco/core_reset_view_rtl.patch eco/core_reset_view_bench.patch \
  eco/tile_budget_bench.patch eco/register_reset_bench.patch
ECO_COPY = build/eco/source
ECO_COPY_INPUTS = design.json $(shell $(PYTHON) -c \
  "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files'] + [d['model']]))") \
  $(ECO_PATCHES) eco/describe.py
ECO_STAMPS = build/eco/stamps

$(ECO_STAMPS)/source: FORCE
	$(call update_stamp,$(ECO_COPY_INPUTS))

$(ECO_COPY)/design.json: $(ECO_STAMPS)/source
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r rtl tb model $(ECO_COPY)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_COPY) < $$patch || exit 1; done
	$(PYTHON) eco/describe.py design.json $(ECO_COPY) $@

.PHONY: eco-source
eco-source: $(ECO_COPY)/design.json

# Synthesis of the patched copy, as the top's flow synthesizes, in a flow
# variant of its own
ECO_VARIANT = rlast
ECO_RESULTS = $(KEENER_RFC_WORK)/results/asap7/keener_rfc/$(ECO_VARIANT)
ECO_TREE_UNIT_RTL = $(addprefix $(ROOT)/$(ECO_COPY)/rtl/,tree_unit.sv walker%.sv node_%.sv window_%.sv tree_%.sv)
ECO_RTL = $(filter-out $(ECO_TREE_UNIT_RTL),$(wildcard $(ROOT)/$(ECO_COPY)/rtl/*.sv))
ECO_ORFS = $(KEENER_RFC_ORFS) FLOW_VARIANT=$(ECO_VARIANT)

# Only the RTL and its patches restart synthesis, not the bench's patches.
$(ECO_STAMPS)/synth: FORCE
	$(call update_stamp,rtl/*.sv $(ECO_RTL_PATCHES) constraints/keener_rfc.sdc flow/keener_rfc/config.mk $(FLOW_SETTINGS))

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_STAMPS)/synth $(KEENER_RFC_TREE_VIEWS) | $(ECO_COPY)/design.json
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth VERILOG_FILES='$(ECO_RTL)'

.PHONY: eco-synth
eco-synth: $(ECO_RESULTS)/1_2_yosys.v

# ECO stage
# The changed registers' cones are copied from the patched RTL's synthesis
# into the routed, signed-off 1.0 top, which is placed and routed again only
# where the cones join it.
ECO_STAGE_SCRIPTS = flow/keener_rfc/eco_rlast.tcl flow/keener_rfc/eco_cones.py scripts/slvt_share.py
ECO_STAGE_REGISTERS = u_tile_fetcher.u_read.beat_last u_control.rlast_error_flag u_control.read_data[5] \
  u_reg_port.ack_q port:reg_ack \
  u_core_reset_view.stage1 u_core_reset_view.data_out u_reg_port.state[0] u_reg_port.state[1] \
  u_reg_port.state[2] u_reg_port.request $(foreach bit,$(shell seq 0 31),u_reg_port.reg_rdata[$(bit)])
ECO_STAGE_SETTINGS = ECO_PREFIX=rlast_eco ECO_HOLD_MARGIN=10
ECO_LOGS = $(KEENER_RFC_WORK)/logs/asap7/keener_rfc/$(ECO_VARIANT)

# The registers and margin are inputs of the stage too.
$(ECO_STAMPS)/stage: FORCE
	@mkdir -p $(dir $@)
	@{ cd $(ROOT) && sha256sum $(ECO_STAGE_SCRIPTS) && echo "$(ECO_STAGE_SETTINGS) $(ECO_STAGE_REGISTERS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: eco stage inputs changed"; fi

$(ECO_RESULTS)/6_1_fill.odb: $(KEENER_RFC_ECO)/6_final.gds $(ECO_RESULTS)/1_2_yosys.v $(ECO_STAMPS)/stage
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	$(ECO_TIME) -o $(ECO_LOGS)/eco_rlast_elapsed.log \
	  $(ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/keener_rfc/eco_rlast.tcl RUN_LOG_NAME_STEM=eco_rlast \
	  ECO_SOURCE_DIR=$(KEENER_RFC_ECO) ECO_NETLIST=$(ECO_RESULTS)/1_2_yosys.v \
	  ECO_REFERENCE=$(KEENER_RFC_RESULTS)/1_2_yosys.v ECO_REGISTERS='$(ECO_STAGE_REGISTERS)' \
	  ECO_CONES=$(ROOT)/flow/keener_rfc/eco_cones.py ECO_PYTHON=$(PYTHON) $(ECO_STAGE_SETTINGS)
	cat $(ECO_LOGS)/eco_rlast_elapsed.log

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds

# The 1.0 top is built first, as keener_rfc-eco builds it, since its
# databases are made by the flow's own targets.
.PHONY: keener_rfc_eco-final
keener_rfc_eco-final: keener_rfc-eco
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds
