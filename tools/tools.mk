THREADS = 4

# synthesis: $(call synthesize,top,folder,sdc,sources,black boxes)
synthesize = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_SOURCES="$(4)" SYNTH_BLACKBOXES="$(5)" \
  THREADS=$(THREADS) gatesyn tools/synth.tcl > $(2).log 2>&1 || { tail -20 $(2).log; false; }

# the layout tool's own commands, which the flow reaches through procedures of its own names
LAYOUT_HOOKS = tools/layout_hooks.tcl

# one layout step: $(call layout,block,input,script,output)
layout = LAYOUT_HOOKS=$(LAYOUT_HOOKS) BLOCK=$(1) STAGE_INPUT=$(2) STAGE_SCRIPT=$(3) STAGE_OUTPUT=$(4) THREADS=$(THREADS) \
  laypnr -exit flow/stage.tcl > $(4).log 2>&1 || { tail -20 $(4).log; false; }

# a script on a saved layout, in the block's setup: $(call layout_script,block,input,script,log) with more settings
# in the environment
layout_script = LAYOUT_HOOKS=$(LAYOUT_HOOKS) BLOCK=$(1) STAGE_INPUT=$(2) THREADS=$(THREADS) \
  laypnr -exit $(3) > $(4) 2>&1 || { tail -20 $(4); false; }

# pictures come from OpenROAD's own renderer, from the DEF
picture = QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit flow/image.tcl

# equivalence of a layout netlist with the RTL, scan held off and the scan outputs left out:
# $(call equivalence,top,folder,rtl,netlist,synthesis folder). eqcheck refuses a path through a link and inputs in
# its working folder, so it runs in the real folder with the inputs one folder below.
equivalence = rm -rf $(2) && mkdir -p $(2)/in && \
  gatesyn ref --top $(1) $(addprefix --lib ,$(KIT_LIBS)) --remove-port scan_out --findings $(2)/in/ref.findings \
    -o $(2)/in/ref.v $(3) > $(2)/ref.log 2>&1 && \
  scripts/drop_ports.py $(4) $(2)/in/net.v --port scan_out && \
  cp -r $(5)/hints $(2)/in/hints && \
  tools/eqcheck_job.sh $(1) $(KIT_LIBS) > $(2)/job.yaml && \
  (cd -P $(2) && eqcheck --config job.yaml > eqcheck.log 2>&1); \
  status=$$?; tail -5 $(2)/eqcheck.log; test $$status -eq 0

# the layout tool on its own, for scripts that set their environment themselves
layout_command = env LAYOUT_HOOKS=$(LAYOUT_HOOKS) THREADS=$(THREADS) laypnr -exit

# four-state simulation of a file list with cell timing off, in the current folder:
# $(SIMULATOR) TOP FILELIST [PLUSARG...]
SIMULATOR = tools/simulate.sh
