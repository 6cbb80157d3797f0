SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
NUM_CORES := 8
SIGNOFF ?= signoff

FLOW := build/flow
BAND := $(FLOW)/bbr_band
TOP := $(FLOW)/bbr_top
BAND_RESULTS := $(BAND)/results/ihp-sg13g2/bbr_band/base
TOP_RESULTS := $(TOP)/results/ihp-sg13g2/bbr_top/base

RTL := $(sort $(wildcard rtl/*.sv))
BAND_RTL ?= $(RTL)
BAND_HEADER ?= rtl/bbr_band.sv
TOP_RTL ?= $(filter-out $(BAND_HEADER),$(RTL)) $(TOP)/bbr_band_ports.sv

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(FLOW)/$(1) \
	NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(2))"

# layout picture: the boxes from the database, drawn by KLayout
define picture
	ODB=$(1) BOXES=$(2).boxes openroad -no_splash -exit flow/picture.tcl >$(2).log 2>&1
	klayout -zz -r flow/picture.py -rd boxes=$(2).boxes -rd png=$(2).png -rd width=400 >>$(2).log 2>&1
endef

# a stage's hash file is rewritten only when the hash of its inputs changes, so stages
# rebuild on content and never on dates.
define hash
	@mkdir -p $(@D)
	@sum=$$(sha256sum $(1) | sha256sum | cut -c1-64); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi
endef

.PHONY: all synth-band floorplan-band gp-band place-band abstract-band synth-top floorplan-top gp-top place-top \
	early early-band early-top check-floorplan check-floorplan-top ci signoff-ci check-cases check-fourstate clean-flow FORCE

all: place-band place-top

# partition

BAND_SYNTH := $(BAND_RTL) $(wildcard constraints/bbr_band*.sdc) flow/bbr_band/config.mk
BAND_FLOORPLAN := flow/scan_replace.tcl flow/tracks.tcl flow/layers.tcl flow/bbr_band/macros.tcl flow/bbr_band/keepouts.tcl flow/bbr_band/pdn.tcl
BAND_PLACE := flow/repair_setup.tcl flow/scan_stitch.tcl flow/place_checks.tcl flow/bbr_band/pins.tcl flow/report_place.tcl flow/picture.tcl flow/picture.py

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

# partition views for the top, each corner in a session of its own
$(BAND)/abstract.hash: $(BAND)/place.hash FORCE
	$(call hash,$< flow/abstract.tcl)

$(BAND)/abstract.done: $(BAND)/abstract.hash $(BAND)/place.done
	mkdir -p $(BAND)/abstract
	$(call orfs,bbr_band,$(BAND_RTL)) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl STAGE=3_place \
		OUT=$(CURDIR)/$(BAND)/abstract CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow
	$(call orfs,bbr_band,$(BAND_RTL)) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl STAGE=3_place \
		OUT=$(CURDIR)/$(BAND)/abstract CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast
	touch $@

abstract-band: $(BAND)/abstract.done

# top

TOP_SYNTH := $(TOP_RTL) $(wildcard constraints/bbr_top*.sdc) flow/bbr_top/config.mk
TOP_FLOORPLAN := flow/scan_replace.tcl flow/tracks.tcl flow/layers.tcl flow/bbr_top/macros.tcl flow/bbr_top/keepouts.tcl flow/bbr_top/pdn.tcl flow/bbr_top/supply_taps.tcl
TOP_PLACE := flow/repair_setup.tcl flow/scan_stitch.tcl flow/place_checks.tcl flow/bbr_top/pins.tcl flow/report_place.tcl flow/picture.tcl flow/picture.py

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

$(TOP)/floorplan.done: $(TOP)/floorplan.hash $(TOP)/synth.done $(BAND)/abstract.done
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

synth-top: $(TOP)/synth.done
floorplan-top: $(TOP)/floorplan.done
gp-top: $(TOP)/gp.done
place-top: $(TOP)/place.done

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

check-fourstate:
	scripts/check_fourstate.sh

ci: check-cases signoff-ci check-fourstate gp-band early check-floorplan

clean-flow:
	rm -rf $(FLOW)/bbr_band $(FLOW)/bbr_top

FORCE:
