# Tool commands

# Every recipe that names one of the team's tools, or holds its options,
# stands here, and the Makefile calls it by a generic name.

PNR_EXE := /usr/local/bin/laypnr
FLOW_TOOL_ARGS := OPENROAD_EXE=$(PNR_EXE)

# Bound the skew of the tile's clock tree, so that the tree builder spends no
# skew on timing. The flow appends this to CTS_ARGS.
FLOW_TOOL_ARGS += CTS_TOOL_ARGS='-max_skew 60'

# Repair of the routed top by the router's own command, which the top's ECO
# stage sources in place of its rounds of OpenROAD repair
ROUTED_REPAIR_HOOK := tools/routed_repair.tcl
FLOW_TOOL_ARGS += ROUTED_REPAIR_TCL=$(PROJECT_DIR)/$(ROUTED_REPAIR_HOOK)

# The router buffers nets into or over hardened blocks for the noise that
# their neighbours could couple in, which no sign-off limit asks for. At the
# top that took about 8,000 buffers at global route, so the top's global
# route turns it off by this hook.
TOP_FLOW_TOOL_ARGS := REPAIR_SETTINGS_TCL=$(PROJECT_DIR)/tools/repair_settings.tcl

# Liberty of the equivalence check: the slow corner in LVT and in SLVT, which
# repair may use, and in RVT, which the leakage ECO swaps cells to
SLOW_LIBS := $(foreach vt,LVT SLVT RVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz))

# Synthesize one level: top, output folder, SDC, black boxes
define synthesize
	mkdir -p $(2)
	SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3) \
	  $(foreach box,$(4),-blackbox $(box)) $(RTL_FILES) 2>&1 | tee $(2)/synth.log
endef

# Run an OpenROAD script in the router: script, log
define run_layout_script
	$(PNR_EXE) -exit -no_init -threads $(THREADS) $(1) 2>&1 | tee $(2)
endef

# Write the reference and the job of a proof of a placed netlist against the
# RTL with scan held off: top, folder, netlist without scan outputs,
# synthesis stages, clocks, black boxes, wall budget in s, threads. With
# more than one clock the job turns the control rule off, as eqcheck needs,
# so glitches on clocks and resets and clock crossings go unchecked.
define equivalence_job
	rm -rf $(2)
	mkdir -p $(2)/in
	gatesyn ref --top $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach box,$(6),--blackbox $(box)) --remove-port scan_out \
	  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL_FILES) 2>&1 | tee $(2)/ref.log
	cp $(3) $(2)/in/net.v
	cp -r $(4) $(2)/in/stages
	( echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(call yaml_list,$(SLOW_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call yaml_list,$(5))]"; \
	  $(if $(word 2,$(5)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(or $(8),$(THREADS))"; \
	  echo "budget_wall_s: $(or $(7),3600)"; \
	  echo "report_json: 'report.json'" ) > $(2)/job.yaml
endef

# Prove a placed netlist against the RTL: arguments as above. Only exit 0 of
# the tool passes, since a real fault can also end without an answer.
define check_equivalence
	$(call equivalence_job,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8))
	cd $$(realpath $(2)) && eqcheck --config job.yaml 2>&1 | tee eqcheck.log
endef

# Prove a netlist with a planted fault, which passes only when the tool
# finds a difference (exit 1): arguments as above
define check_difference
	$(call equivalence_job,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8))
	cd $$(realpath $(2)) && { status=0; eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	  grep -E 'Verdict|differen' eqcheck.log | tail -n 20; echo "fault run: exit $$status, a difference must give 1"; \
	  test $$status -eq 1; }
endef

# Quote words as a YAML list
empty :=
comma := ,
yaml_list = $(subst $(empty) $(empty),$(comma) ,$(foreach word,$(1),'$(word)'))
