SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
# thread counts are pinned, since runs repeat exactly only at a fixed count: the partition's flow on 8 and the top's
# on 7, so that the top's placement and the partition's routing share the machine's 15 cores
BAND_CORES := 8
TOP_CORES := 7
SIGNOFF ?= signoff

FLOW := build/flow
BAND := $(FLOW)/bbr_band
TOP := $(FLOW)/bbr_top
BAND_RESULTS := $(BAND)/results/ihp-sg13g2/bbr_band/base
TOP_RESULTS := $(TOP)/results/ihp-sg13g2/bbr_top/base
BAND_ECO := $(BAND)/results/ihp-sg13g2/bbr_band/eco
TOP_ECO := $(TOP)/results/ihp-sg13g2/bbr_top/eco

RTL := $(sort $(wildcard rtl/*.sv))
BAND_RTL ?= $(RTL)
BAND_HEADER ?= rtl/bbr_band.sv
TOP_RTL ?= $(filter-out $(BAND_HEADER),$(RTL)) $(TOP)/bbr_band_ports.sv

# each flow call runs its goals in order (-j1): under make -j the stock Makefile would otherwise run a clean goal
# beside the stage goal that follows it, and its synthesis twice at once
cores_bbr_band := $(BAND_CORES)
cores_bbr_top := $(TOP_CORES)
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(FLOW)/$(1) \
	NUM_CORES=$(cores_$(1)) VERILOG_FILES="$(abspath $(2))"

# layout picture: the boxes from the database, drawn by KLayout
define picture
	ODB=$(1) BOXES=$(2).boxes openroad -no_splash -exit flow/picture.tcl >$(2).log 2>&1
	klayout -zz -r flow/picture.py -rd boxes=$(2).boxes -rd png=$(2).png -rd width=400 >>$(2).log 2>&1
endef

# repair on the routed database (flow/eco.tcl) into the variant eco; the parasitics are extracted in a session of
# their own first. The partition's repaired database is the one that its sign-off, its views and the top read
# (runs/repair_stage.rst). The top's repaired database is likewise the one that its sign-off, views and hand-off
# read, after the stage's trial on the fourth round's top (runs/repair_stage.rst).
# A second pass on the first's result runs when the first left setup, hold or antenna violations on its own
# extraction (flow/eco_residue.sh), and so on up to four passes. Each pass repairs on the parasitics of the
# routes before its own reroute: the first pass's clock repeaters had none, so its hold repair could not see the clock
# that they delay (the eighth round's partition read -0.08 ns hold after it), and the ninth round's partition read
# -0.05 ns of setup after its second pass, at a bank port register whose clock the first pass's straight bank crossing
# had moved.
eco_variant = $(CURDIR)/$(FLOW)/$(1)/$(2)/ihp-sg13g2/$(1)/eco
eco_residue = flow/eco_residue.sh $(call eco_variant,$(1),logs)/$(2).log $(call eco_variant,$(1),reports)/eco_antennas.log
define eco
	mkdir -p $(FLOW)/$(1)/results/ihp-sg13g2/$(1)/eco
	ECO_INPUT=$(CURDIR)/$(FLOW)/$(1)/results/ihp-sg13g2/$(1)/base $(call orfs,$(1),$(2)) FLOW_VARIANT=eco run \
		RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract
	ECO_INPUT=$(CURDIR)/$(FLOW)/$(1)/results/ihp-sg13g2/$(1)/base $(call orfs,$(1),$(2)) FLOW_VARIANT=eco run \
		RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco
	$(call orfs,$(1),$(2)) FLOW_VARIANT=eco do-6_report do-gds
	residue=$$($(call eco_residue,$(1),eco)) || exit 1; \
	for pass in 2 3 4; do \
		[ "$$residue" = again ] || break; \
		ECO_INPUT=$(call eco_variant,$(1),results) $(call orfs,$(1),$(2)) FLOW_VARIANT=eco run \
			RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=eco$${pass}_extract && \
		ECO_INPUT=$(call eco_variant,$(1),results) $(call orfs,$(1),$(2)) FLOW_VARIANT=eco run \
			RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco$$pass && \
		$(call orfs,$(1),$(2)) FLOW_VARIANT=eco do-6_report do-gds && \
		residue=$$($(call eco_residue,$(1),eco$$pass)) || exit 1; \
	done
endef

# a stage's hash file is rewritten only when the hash of its inputs changes, so stages
# rebuild on content and never on dates.
define hash
	@mkdir -p $(@D)
	@sum=$$(sha256sum $(1) | sha256sum | cut -c1-64); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi
endef

.PHONY: all synth-band floorplan-band gp-band place-band cts-band grt-band route-band final-band eco-band abstract-band views-band synth-top floorplan-top gp-top place-top cts-top grt-top route-top final-top eco-top views-top handoff signoff signoff-band signoff-top \
	tree-check-top early early-band early-top check-floorplan check-floorplan-top ci signoff-ci check-cases check-fourstate clean-flow FORCE

all: place-band place-top

# partition

# the flow reads only its own constraints and the pieces that they source; the modes' files are sign-off's
BAND_FLOW_SDC := constraints/bbr_band.sdc constraints/bbr_band_clocks.sdc constraints/bbr_band_ports.sdc
BAND_SYNTH := $(BAND_RTL) $(BAND_FLOW_SDC) flow/bbr_band/config.mk
BAND_FLOORPLAN := flow/scan_replace.tcl flow/tracks.tcl flow/layers.tcl flow/bbr_band/macros.tcl flow/bbr_band/keepouts.tcl flow/bbr_band/pdn.tcl
BAND_PLACE := flow/repair_setup.tcl flow/repair_lib.tcl flow/scan_stitch.tcl flow/place_checks.tcl flow/bbr_band/capture_place.tcl flow/bbr_band/pins.tcl flow/report_place.tcl flow/picture.tcl flow/picture.py

$(BAND)/synth.hash: FORCE
	$(call hash,$(BAND_SYNTH))

$(BAND)/floorplan.hash: $(BAND)/synth.hash FORCE
	$(call hash,$< $(BAND_FLOORPLAN))

$(BAND)/place.hash: $(BAND)/floorplan.hash FORCE
	$(call hash,$< $(BAND_PLACE))

$(BAND)/synth.done: $(BAND)/synth.hash
	$(call orfs,bbr_band,$(BAND_RTL)) clean_synth
	$(call orfs,bbr_band,$(BAND_RTL)) synth
	touch $@

$(BAND)/floorplan.done: $(BAND)/floorplan.hash $(BAND)/synth.done
	$(call orfs,bbr_band,$(BAND_RTL)) clean_floorplan do-floorplan
	touch $@

$(BAND)/gp.done: $(BAND)/place.hash $(BAND)/floorplan.done
	$(call orfs,bbr_band,$(BAND_RTL)) clean_place do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(BAND)/place.done: $(BAND)/gp.done
	$(call orfs,bbr_band,$(BAND_RTL)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call orfs,bbr_band,$(BAND_RTL)) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl STAGE=3_place RUN_LOG_NAME_STEM=place_report \
		| tee $(BAND)/place_report.txt
	$(call picture,$(BAND_RESULTS)/3_place.odb,$(BAND)/bbr_band_place)
	touch $@

synth-band: $(BAND)/synth.done
floorplan-band: $(BAND)/floorplan.done
gp-band: $(BAND)/gp.done
place-band: $(BAND)/place.done

# clock tree, routing, fill and GDS; each stage restarts from the database that the one before saved
BAND_CTS := flow/bbr_band/route.mk flow/post_cts.tcl flow/clock_lead.tcl flow/bbr_band/post_cts.tcl flow/macro_clock.tcl flow/clock_leaves.tcl flow/bbr_band/clock_layers.tcl flow/bbr_band/global_route.tcl flow/bbr_band/margins.tcl flow/bbr_band/bank_blockages.tcl flow/bbr_band/post_grt.tcl flow/pin_hold.tcl flow/repair_lib.tcl flow/grt_setup.tcl

$(BAND)/cts.hash: $(BAND)/place.hash FORCE
	$(call hash,$< $(BAND_CTS))

$(BAND)/cts.done: $(BAND)/cts.hash $(BAND)/place.done
	$(call orfs,bbr_band,$(BAND_RTL)) clean_cts do-cts
	touch $@

$(BAND)/grt.done: $(BAND)/cts.done
	$(call orfs,bbr_band,$(BAND_RTL)) clean_route do-5_1_grt
	touch $@

$(BAND)/route.done: $(BAND)/grt.done
	$(call orfs,bbr_band,$(BAND_RTL)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(BAND)/final.done: $(BAND)/route.done
	$(call orfs,bbr_band,$(BAND_RTL)) do-finish do-gds
	$(call picture,$(BAND_RESULTS)/6_final.odb,$(BAND)/bbr_band_final)
	touch $@

cts-band: $(BAND)/cts.done
grt-band: $(BAND)/grt.done
route-band: $(BAND)/route.done
final-band: $(BAND)/final.done

$(BAND)/eco.hash: $(BAND)/cts.hash FORCE
	$(call hash,$< flow/eco.tcl flow/eco_extract.tcl flow/eco_residue.sh flow/bbr_band/bank_crossings.tcl)

$(BAND)/eco.done: $(BAND)/eco.hash $(BAND)/final.done
	$(call eco,bbr_band,$(BAND_RTL))
	touch $@

eco-band: $(BAND)/eco.done

# partition views for the top's flow from the partition's clock-tree stage, so that the top starts while the partition
# routes; each corner in a session of its own. The hand-off views come from the routed partition (views-band).
$(BAND)/abstract.hash: $(BAND)/cts.hash FORCE
	$(call hash,$< flow/abstract.tcl scripts/compare_arcs.py)

$(BAND)/abstract.done: $(BAND)/abstract.hash $(BAND)/cts.done
	mkdir -p $(BAND)/abstract
	$(call orfs,bbr_band,$(BAND_RTL)) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl STAGE=4_cts \
		OUT=$(CURDIR)/$(BAND)/abstract CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow
	$(call orfs,bbr_band,$(BAND_RTL)) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl STAGE=4_cts \
		OUT=$(CURDIR)/$(BAND)/abstract CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast
	touch $@

abstract-band: $(BAND)/abstract.done

# hand-off views of a routed level: LEF and a Liberty view per corner, each corner in a session of its own
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
STDCELL_TYP := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
define views
	mkdir -p $(3)
	$(call orfs,$(1),$(2)) FLOW_VARIANT=$(5) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl STAGE=6_final \
		OUT=$(CURDIR)/$(3) CORNERS=slow RUN_LOG_NAME_STEM=views_slow
	$(call orfs,$(1),$(2)) FLOW_VARIANT=$(5) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl STAGE=6_final \
		OUT=$(CURDIR)/$(3) CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	$(call orfs,$(1),$(2)) FLOW_VARIANT=$(5) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl STAGE=6_final \
		OUT=$(CURDIR)/$(3) CORNERS=typ TYP_LIB_FILES="$(STDCELL_TYP) $(4)" RUN_LOG_NAME_STEM=views_typ
endef

$(BAND)/views.hash: $(BAND)/eco.hash FORCE
	$(call hash,$< flow/abstract.tcl scripts/compare_arcs.py)

$(BAND)/views.done: $(BAND)/views.hash $(BAND)/eco.done
	$(call views,bbr_band,$(BAND_RTL),$(BAND)/views,$(SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib,eco)
	touch $@

views-band: $(BAND)/views.done

# top

TOP_FLOW_SDC := $(addprefix constraints/bbr_top,.sdc _clocks.sdc _boundary.sdc _pixels.sdc _apb.sdc _jtag.sdc _scan.sdc _resets.sdc)
TOP_SYNTH := $(TOP_RTL) $(TOP_FLOW_SDC) flow/bbr_top/config.mk
TOP_FLOORPLAN := flow/scan_replace.tcl flow/tracks.tcl flow/layers.tcl flow/bbr_top/macros.tcl flow/bbr_top/keepouts.tcl flow/bbr_top/pdn.tcl flow/bbr_top/supply_taps.tcl flow/bbr_top/wire_rc.tcl
TOP_PLACE := flow/bbr_top/capture_place.tcl flow/repair_setup.tcl flow/repair_lib.tcl flow/scan_stitch.tcl flow/place_checks.tcl flow/bbr_top/pins.tcl flow/report_place.tcl flow/picture.tcl flow/picture.py

$(TOP)/synth.hash: $(TOP)/bbr_band_ports.sv FORCE
	$(call hash,$(TOP_SYNTH))

# the top reads the partition as a black box made from its port list alone: a black box of the whole
# RTL keeps its generate indices as parameters, which the netlist readers refuse.
$(TOP)/bbr_band_ports.sv: $(BAND_HEADER)
	mkdir -p $(@D)
	sed -n '/^module bbr_band/,/^);/p' $< >$@
	echo endmodule >>$@

$(TOP)/floorplan.hash: $(TOP)/synth.hash $(BAND)/abstract.done FORCE
	$(call hash,$< $(TOP_FLOORPLAN) $(BAND)/abstract/*.lef $(BAND)/abstract/*.lib)

$(TOP)/place.hash: $(TOP)/floorplan.hash FORCE
	$(call hash,$< $(TOP_PLACE))

# the partition is a black box here, so the top's netlist needs no partition views
$(TOP)/synth.done: $(TOP)/synth.hash
	$(call orfs,bbr_top,$(TOP_RTL)) clean_synth
	$(call orfs,bbr_top,$(TOP_RTL)) do-yosys-canonicalize do-yosys
	touch $@

$(TOP)/floorplan.done: $(TOP)/floorplan.hash $(TOP)/synth.done
	$(call orfs,bbr_top,$(TOP_RTL)) clean_floorplan do-1_synth do-floorplan
	touch $@

$(TOP)/gp.done: $(TOP)/place.hash $(TOP)/floorplan.done
	$(call orfs,bbr_top,$(TOP_RTL)) clean_place do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(TOP)/place.done: $(TOP)/gp.done
	$(call orfs,bbr_top,$(TOP_RTL)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call orfs,bbr_top,$(TOP_RTL)) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl STAGE=3_place RUN_LOG_NAME_STEM=place_report \
		| tee $(TOP)/place_report.txt
	$(call picture,$(TOP_RESULTS)/3_place.odb,$(TOP)/bbr_top_place)
	touch $@

# clock tree, routing, fill and GDS; the GDS takes in the routed partition's
TOP_CTS := flow/bbr_top/route.mk flow/post_cts.tcl flow/clock_lead.tcl flow/macro_clock.tcl flow/bbr_top/macro_lift.tcl flow/clock_leaves.tcl flow/bbr_top/pre_cts.tcl flow/bbr_top/post_cts.tcl flow/bbr_top/clock_trunk.tcl flow/bbr_top/port_hold.tcl flow/repair_lib.tcl flow/grt_setup.tcl flow/bbr_top/antenna_guard.tcl flow/bbr_top/clock_layers.tcl flow/bbr_top/global_route.tcl

$(TOP)/cts.hash: $(TOP)/place.hash $(BAND)/views.done FORCE
	$(call hash,$< $(TOP_CTS) $(BAND)/views/*.latency)

# the trunk is balanced by the routed partition's latency: the tree step's estimate was 0.38 ns short at slow
$(TOP)/cts.done: $(TOP)/cts.hash $(TOP)/place.done $(BAND)/views.done
	$(call orfs,bbr_top,$(TOP_RTL)) clean_cts do-cts
	touch $@

$(TOP)/grt.done: $(TOP)/cts.done
	$(call orfs,bbr_top,$(TOP_RTL)) clean_route do-5_1_grt
	touch $@

$(TOP)/route.done: $(TOP)/grt.done
	$(call orfs,bbr_top,$(TOP_RTL)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(TOP)/final.done: $(TOP)/route.done $(BAND)/eco.done
	$(call orfs,bbr_top,$(TOP_RTL)) do-finish do-gds
	$(call picture,$(TOP_RESULTS)/6_final.odb,$(TOP)/bbr_top_final)
	touch $@

# the tree step judged flat: the top's tree-step database on the flow's placement estimates (written as SPEF, one
# corner a session) beside the routed partition with its parasitics in all four places, in every mode at both
# corners, against the tree step's spread of 0.45 ns. The partition's parasitics are sign-off's when it has run on
# the partition, else the flow's extraction (TREE_BAND_SPEF overrides).
TREE_BAND_SPEF ?= $(if $(wildcard build/signoff/bbr_band/parasitics/slow*.spef),build/signoff/bbr_band/parasitics/CORNER*.spef,$(BAND_ECO)/6_final.spef)
tree-check-top: $(TOP)/cts.done
	$(call orfs,bbr_top,$(TOP_RTL)) run RUN_SCRIPT=$(CURDIR)/flow/estimate_spef.tcl STAGE=4_cts \
		OUT=$(CURDIR)/build/flat/tree_spef CORNERS=slow RUN_LOG_NAME_STEM=estimate_spef_slow
	$(call orfs,bbr_top,$(TOP_RTL)) run RUN_SCRIPT=$(CURDIR)/flow/estimate_spef.tcl STAGE=4_cts \
		OUT=$(CURDIR)/build/flat/tree_spef CORNERS=fast RUN_LOG_NAME_STEM=estimate_spef_fast
	scripts/flat_sta.sh clock_tree --top-netlist $(TOP_RESULTS)/4_cts.odb --top-spef build/flat/tree_spef/bbr_top_CORNER.spef \
		--band-netlist $(BAND_ECO)/6_final.odb --band-spef '$(TREE_BAND_SPEF)' --max-skew 0.45 \
		--out build/flat/clock_tree_step | tee build/flat/clock_tree_step.txt

cts-top: $(TOP)/cts.done
grt-top: $(TOP)/grt.done
route-top: $(TOP)/route.done
final-top: $(TOP)/final.done

$(TOP)/eco.hash: $(TOP)/cts.hash FORCE
	$(call hash,$< flow/eco.tcl flow/eco_extract.tcl flow/eco_residue.sh)

$(TOP)/eco.done: $(TOP)/eco.hash $(TOP)/final.done
	$(call eco,bbr_top,$(TOP_RTL))
	touch $@

eco-top: $(TOP)/eco.done

$(TOP)/views.hash: $(TOP)/eco.hash FORCE
	$(call hash,$< flow/abstract.tcl scripts/compare_arcs.py)

$(TOP)/views.done: $(TOP)/views.hash $(TOP)/eco.done
	$(call views,bbr_top,$(TOP_RTL),$(TOP)/views,$(SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
		$(CURDIR)/$(BAND)/views/bbr_band_typ.lib,eco)
	touch $@

views-top: $(TOP)/views.done

# hand-off: each level's views from its routed database and from the sign-off run on it, then the chain and BIST
# descriptions of the assembled design
HANDOFF := build/handoff

handoff: $(BAND)/views.done $(TOP)/views.done
	scripts/handoff.sh bbr_band
	scripts/handoff.sh bbr_top
	scripts/chain_description.sh --out $(HANDOFF)/scan $(BAND_ECO)/6_final.odb $(TOP_ECO)/6_final.odb
	python3 scripts/bist_description.py --out $(HANDOFF)/bist $(BAND_ECO)/6_final.v $(TOP_ECO)/6_final.v
	ls -l $(HANDOFF)/*

synth-top: $(TOP)/synth.done
floorplan-top: $(TOP)/floorplan.done
gp-top: $(TOP)/gp.done
place-top: $(TOP)/place.done

# sign-off: every level to GDS, the command at each level, the hand-off with the parasitics that the command extracted,
# then the project's own checks; each level's verdict last. With make -j the partition's run starts once its views
# exist, beside the top's flow; the top's run waits for it, so that the two levels' DRC deck runs (12 to 17 GB each
# at the top) never share the machine. Each run records its figures in runs/signoff.csv, unless RELEASE is set.
# each level's run leaves a stamp, so that a make resumed after a later stage's fix does not repeat a finished run.
# RELEASE=1 applies the release bars in place of recording: a release compares its figures with runs/signoff.csv,
# which a run on the same flow recorded, and fails on any open item.
SIGNOFF_RUN := $(if $(RELEASE),--release,--record)

build/signoff/bbr_band.done: $(BAND)/views.done
	mkdir -p build/signoff
	-$(SIGNOFF) run signoff/bbr_band.toml $(SIGNOFF_RUN) --out build/signoff/bbr_band 2>&1 | tee build/signoff/bbr_band.log
	touch $@

build/signoff/bbr_top.done: $(TOP)/views.done build/signoff/bbr_band.done
	mkdir -p build/signoff
	-$(SIGNOFF) run signoff/bbr_top.toml $(SIGNOFF_RUN) --out build/signoff/bbr_top 2>&1 | tee build/signoff/bbr_top.log
	touch $@

signoff-band: build/signoff/bbr_band.done
signoff-top: build/signoff/bbr_top.done

# the target fails when a level's verdict is neither PASS nor OPEN, or when an own check fails that is not listed open
signoff: signoff-band signoff-top
	-$(MAKE) --no-print-directory handoff 2>&1 | tee build/signoff/handoff.log
	scripts/own_checks.sh build/signoff/own; echo $$? > build/signoff/own.status
	@echo; grep -h "^HANDOFF\|DESCRIPTION \(PASS\|FAIL\)\|^make.*Error" build/signoff/handoff.log || true
	@grep -h "^SIGNOFF" build/signoff/bbr_band.log build/signoff/bbr_top.log; cat build/signoff/own/summary.txt
	@failed=""; \
	for level in bbr_band bbr_top; do \
	  grep -s "^SIGNOFF" build/signoff/$$level.log | tail -1 | grep -q "^SIGNOFF \(PASS\|OPEN\)\( \|$$\)" || \
	    failed="$$failed, $$level sign-off"; \
	done; \
	[ "$$(cat build/signoff/own.status 2> /dev/null)" = 0 ] || failed="$$failed, own checks"; \
	[ -z "$$failed" ] || { echo "make signoff: FAIL ($${failed#, })"; exit 1; }

# checks

# the partition is judged on the database it placed; the top, which CI does not place, on its netlist
early-band: $(BAND)/gp.done
	$(SIGNOFF) run signoff/bbr_band.toml --early $(BAND_RESULTS)/3_3_place_gp.odb

early-top: $(TOP)/synth.done
	$(SIGNOFF) run signoff/bbr_top.toml --early $(TOP_RESULTS)/1_2_yosys.v

early: early-band early-top

check-floorplan: $(BAND)/gp.done
	$(call orfs,bbr_band,$(BAND_RTL)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl STAGE=3_3_place_gp \
		RUN_LOG_NAME_STEM=check_floorplan

check-floorplan-top: $(TOP)/gp.done
	$(call orfs,bbr_top,$(TOP_RTL)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl STAGE=3_3_place_gp \
		RUN_LOG_NAME_STEM=check_floorplan

signoff-ci:
	$(SIGNOFF) run signoff/bbr_band.toml --only lock,design,bench,coverage,mutants --out build/signoff/bbr_band.ci
	$(SIGNOFF) run signoff/bbr_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/bbr_top.ci

check-cases:
	python3 model/gen_cases.py --check
	python3 model/gen_cases.py --selftest
	python3 tb/border_lead_case.py --check
	python3 tb/lost_lead_case.py --check
	python3 tb/replan_update_case.py --check
	python3 tb/upward_hold_case.py --check
	python3 tb/slope_turn_case.py --check
	python3 tb/stall_realign_case.py --check
	python3 tb/kept_line_case.py --check
	python3 tb/steep_descent_case.py --check

check-fourstate:
	scripts/check_fourstate.sh

ci: check-cases signoff-ci check-fourstate gp-band early check-floorplan

clean-flow:
	rm -rf $(FLOW)/bbr_band $(FLOW)/bbr_top

FORCE:
