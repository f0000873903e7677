CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow

CHECK_OUT = $(CHECK_ROOT)/build/checks
CHECK_SCRIPTS = $(CHECK_ROOT)/flow/checks
CHECK_CASES = $(CHECK_ROOT)/tests/cases
CHECK_KIT = $(FLOW_HOME)/platforms/asap7/lef

# final databases of both levels, and the netlists and parasitics that sign-off writes from them
CHECK_RESULTS = $(CHECK_ROOT)/build/orfs/results/asap7
CHECK_TOP_ODB ?= $(CHECK_RESULTS)/exec_cluster/base/6_final.odb
CHECK_PARTITION_ODB ?= $(CHECK_RESULTS)/exec_partition/base/6_final.odb
CHECK_TOP_SIGNOFF ?= $(CHECK_ROOT)/build/signoff/exec_cluster
CHECK_PARTITION_SIGNOFF ?= $(CHECK_ROOT)/build/signoff/exec_partition
CHECK_TOP_NETLIST ?= $(CHECK_TOP_SIGNOFF)/layout/final.v
CHECK_PARTITION_NETLIST ?= $(CHECK_PARTITION_SIGNOFF)/layout/final.v
CHECK_SDC ?= $(CHECK_ROOT)/constraints/exec_cluster.func.sdc

# CHECK_SPEF=none times the netlists without parasitics, which always ends in FAIL
CHECK_SPEF ?= read

# the kit's Liberty lists for all three thresholds, as the platform gives them
CHECK_LIBS = $(shell $(MAKE) -s --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CHECK_ROOT)/flow/exec_partition/config.mk WORK_HOME=$(CHECK_OUT)/orfs \
	print-$(1)_NLDM_LIB_FILES | sed 's/^[^:]*: *//')

CHECK_RULES = $(CHECK_OUT)/rules/asap7_rules.tcl

# one corner a session, slow (SS) for setup and fast (FF) for hold
CHECK_FLAT = FLOW_HOME=$(FLOW_HOME) FLAT_CORNER=$(1) \
	FLAT_LIBS='$(call CHECK_LIBS,$(if $(filter slow,$(1)),WC,BC))' \
	FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) \
	FLAT_TOP_SPEF=$(CHECK_TOP_SIGNOFF)/parasitics/$(2).spef \
	FLAT_PARTITION_SPEF=$(CHECK_PARTITION_SIGNOFF)/parasitics/$(2).spef \
	FLAT_SDC=$(CHECK_SDC) FLAT_SPEF=$(CHECK_SPEF) FLAT_REPORTS=$(CHECK_OUT)/reports \
	timeout 5400 sta -no_init -exit $(CHECK_SCRIPTS)/$(3).tcl

CHECK_ODB = timeout 3600 openroad -no_init -exit

# runs a check into its log and prints its verdict lines
CHECK_RUN = $(1) > $(CHECK_OUT)/$(2).log 2>&1 || status=1; grep -E '^(flat|$(3))[ :]' $(CHECK_OUT)/$(2).log;

# A bad input passes only when the check ends with status 1 and fails each named verdict, so that a crash or a
# missing file does not pass it.
define CHECK_BAD
status=0; $(1) > $(CHECK_OUT)/$(2).log 2>&1 || status=$$?; \
grep -E '^(damage|flat|$(3))[ :]' $(CHECK_OUT)/$(2).log; \
if [ $$status -ne 1 ]; then echo "$(3) ended with status $$status on the bad input, 1 expected" >&2; exit 1; fi; \
for name in $(4); do \
	grep -Eq "^$(3) +$$name +FAIL" $(CHECK_OUT)/$(2).log || { echo "$(3) passed $$name on the bad input" >&2; exit 1; }; \
done; \
echo "$(3) failed the bad input, as it must"
endef

.PHONY: lef-tracks lef-tracks-bad
.PHONY: flat-timing flat-timing-bad clock-flat clock-flat-bad vt-share vt-share-bad
.PHONY: rule-check rule-check-bad top-floorplan top-floorplan-bad scan-ports scan-ports-bad

$(CHECK_RULES): $(CHECK_ROOT)/flow/rules/make_rules.tcl
	tclsh $< $@ $(CHECK_KIT)/asap7_tech_1x_201209.lef $(CHECK_KIT)/asap7sc7p5t_28_L_1x_220121a.lef \
		$(CHECK_KIT)/asap7sc7p5t_28_R_1x_220121a.lef $(CHECK_KIT)/asap7sc7p5t_28_SL_1x_220121a.lef

flat-timing:
	@mkdir -p $(CHECK_OUT)
	@status=0; \
	$(call CHECK_RUN,$(call CHECK_FLAT,slow,SS,flat_timing),flat_timing_slow,flat_timing) \
	$(call CHECK_RUN,$(call CHECK_FLAT,fast,FF,flat_timing),flat_timing_fast,flat_timing) \
	exit $$status

# u_part_ne's clock cut and a 1.5 ns cell on the worst path
flat-timing-bad:
	@mkdir -p $(CHECK_OUT)
	@$(call CHECK_BAD,FLAT_DAMAGE=$(CHECK_CASES)/check_flat_timing_bad.tcl $(call CHECK_FLAT,slow,SS,flat_timing),flat_timing_bad,flat_timing,setup unconstrained)

clock-flat:
	@mkdir -p $(CHECK_OUT)
	@status=0; \
	$(call CHECK_RUN,$(call CHECK_FLAT,slow,SS,clock_flat),clock_flat_slow,clock_flat) \
	$(call CHECK_RUN,$(call CHECK_FLAT,fast,FF,clock_flat),clock_flat_fast,clock_flat) \
	exit $$status

# 300 ps more at the root of u_part_ne's tree
clock-flat-bad:
	@mkdir -p $(CHECK_OUT)
	@$(call CHECK_BAD,CLOCK_DAMAGE=$(CHECK_CASES)/check_clock_flat_bad.tcl $(call CHECK_FLAT,slow,SS,clock_flat),clock_flat_bad,clock_flat,skew)

vt-share:
	@mkdir -p $(CHECK_OUT)
	@status=0; \
	$(call CHECK_RUN,VT_DATABASE=$(CHECK_TOP_ODB) $(CHECK_ODB) $(CHECK_SCRIPTS)/vt_share.tcl,vt_share_top,vt_share) \
	$(call CHECK_RUN,VT_DATABASE=$(CHECK_PARTITION_ODB) $(CHECK_ODB) $(CHECK_SCRIPTS)/vt_share.tcl,vt_share_partition,vt_share) \
	exit $$status

# 40% of the partition's logic cells swapped to SLVT
vt-share-bad:
	@mkdir -p $(CHECK_OUT)
	@$(call CHECK_BAD,VT_DAMAGE=$(CHECK_CASES)/check_vt_share_bad.tcl VT_DATABASE=$(CHECK_PARTITION_ODB) $(CHECK_ODB) $(CHECK_SCRIPTS)/vt_share.tcl,vt_share_bad,vt_share,slvt)

rule-check: $(CHECK_RULES)
	@status=0; \
	$(call CHECK_RUN,RULE_LEVEL=top RULE_RULES=$(CHECK_RULES) RULE_DATABASE=$(CHECK_TOP_ODB) $(CHECK_ODB) $(CHECK_SCRIPTS)/rule_check.tcl,rule_check_top,rule_check) \
	$(call CHECK_RUN,RULE_LEVEL=partition RULE_RULES=$(CHECK_RULES) RULE_DATABASE=$(CHECK_PARTITION_ODB) $(CHECK_ODB) $(CHECK_SCRIPTS)/rule_check.tcl,rule_check_partition,rule_check) \
	exit $$status

# an M7 stripe on a reserved track, a padded cell against its neighbour and an M3 jog on clk, at the top
rule-check-bad: $(CHECK_RULES)
	@$(call CHECK_BAD,RULE_DAMAGE=$(CHECK_CASES)/check_rule_check_bad.tcl RULE_LEVEL=top RULE_RULES=$(CHECK_RULES) RULE_DATABASE=$(CHECK_TOP_ODB) $(CHECK_ODB) $(CHECK_SCRIPTS)/rule_check.tcl,rule_check_bad,rule_check,tracks padding clock)

top-floorplan:
	@mkdir -p $(CHECK_OUT)
	@status=0; \
	$(call CHECK_RUN,FLOORPLAN_DATABASE=$(CHECK_TOP_ODB) $(CHECK_ODB) $(CHECK_SCRIPTS)/top_floorplan.tcl,top_floorplan,top_floorplan) \
	exit $$status

# west partitions moved, the die stretched and the spine cells in front of u_part_nw removed
top-floorplan-bad:
	@mkdir -p $(CHECK_OUT)
	@$(call CHECK_BAD,FLOORPLAN_DAMAGE=$(CHECK_CASES)/check_top_floorplan_bad.tcl FLOORPLAN_DATABASE=$(CHECK_TOP_ODB) $(CHECK_ODB) $(CHECK_SCRIPTS)/top_floorplan.tcl,top_floorplan_bad,top_floorplan,outline centre-s centre-n spine-nw)

scan-ports:
	@mkdir -p $(CHECK_OUT)
	@status=0; \
	$(call CHECK_RUN,SCAN_PORTS_DATABASE=$(CHECK_TOP_ODB) $(CHECK_ODB) $(CHECK_SCRIPTS)/scan_ports.tcl,scan_ports_top,scan_ports) \
	$(call CHECK_RUN,SCAN_PORTS_DATABASE=$(CHECK_PARTITION_ODB) $(CHECK_ODB) $(CHECK_SCRIPTS)/scan_ports.tcl,scan_ports_partition,scan_ports) \
	exit $$status

# a register's D pin moved onto scan_in[0] at the top
scan-ports-bad:
	@mkdir -p $(CHECK_OUT)
	@$(call CHECK_BAD,SCAN_PORTS_DAMAGE=$(CHECK_CASES)/check_scan_ports_bad.tcl SCAN_PORTS_DATABASE=$(CHECK_TOP_ODB) $(CHECK_ODB) $(CHECK_SCRIPTS)/scan_ports.tcl,scan_ports_bad,scan_ports,si_only)

# the reserved M7 tracks in the top's hand-off abstract, against the same abstract written with the bloat option
CHECK_TOP_LEF ?= $(CHECK_RESULTS)/exec_cluster/base/exec_cluster.lef
CHECK_LEF_TRACKS = LEF_TRACKS_RULES=$(CHECK_RULES) LEF_TRACKS_DATABASE=$(CHECK_TOP_ODB) LEF_TRACKS_FILE=$(CHECK_TOP_LEF) \
	LEF_TRACKS_REFERENCE=$(CHECK_OUT)/exec_cluster_bloated.lef $(CHECK_ODB) $(CHECK_SCRIPTS)/lef_tracks.tcl

lef-tracks: $(CHECK_RULES)
	@mkdir -p $(CHECK_OUT)
	@status=0; \
	$(call CHECK_RUN,$(CHECK_LEF_TRACKS),lef_tracks,lef_tracks) \
	exit $$status

# the bloated abstract itself, which obstructs every reserved track
lef-tracks-bad: $(CHECK_RULES)
	@mkdir -p $(CHECK_OUT)
	@$(call CHECK_BAD,LEF_TRACKS_DAMAGE=$(CHECK_CASES)/check_lef_tracks_bad.tcl $(CHECK_LEF_TRACKS),lef_tracks_bad,lef_tracks,tracks)
