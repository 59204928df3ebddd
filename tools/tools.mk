# Tool commands and thread counts

# Each run is pinned to four threads, because other jobs share the machine.
SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
SIM_THREADS ?= 4
EQUIV_THREADS ?= 4

SYNTH ?= gatesyn
PNR ?= laypnr
PNR_HOOKS := tools/pnr_hooks.tcl
SIM ?= poppy
EQUIV ?= eqcheck

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= high

# Version strings, hashed into the stamps so that a new tool rebuilds
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null | head -n 1)
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null | head -n 1)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null | head -n 1)

# Synthesis of one level
#   $(call synth_words,TOP,OUTDIR,SDC,RTL,LIBERTY,LEF,BLACKBOXES,RESET)
# The words, less the thread count, go into the stage's hash.
synth_words = top=$(1) out=$(2) sdc=$(3) effort=$(SYNTH_EFFORT) \
	$(addprefix file=,$(4)) $(addprefix lib=,$(5)) $(addprefix lef=,$(6)) \
	$(addprefix blackbox=,$(7)) $(if $(8),reset=$(8)) $(addprefix dont_use=,$(9))
synth_command = $(SYNTH) --run-record $(2)/run.json $(SYNTH_SCRIPT) threads=$(SYNTH_THREADS) \
	$(call synth_words,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8),$(9))

# Place and route: runs one Tcl script of OpenROAD commands
#   $(call pnr_command,SCRIPT,LOG)
pnr_command = PNR_HOOKS=$(PNR_HOOKS) $(PNR) -exit -no_init -no_splash -threads $(PNR_THREADS) -log $(2) $(1)

# Simulation: compiles and runs a file list at once
#   $(call sim_command,FILELIST,TOP,PLUSARGS)
sim_command = $(SIM) sim --threads $(SIM_THREADS) -f $(1) --top $(2) $(3)

# Equivalence: one job file
#   $(call equiv_command,JOB), with threads: $(EQUIV_THREADS) in the job
equiv_command = $(EQUIV) --config $(1)

# Gate-level simulation with one SDF file annotated on a scope
#   $(call sim_sdf_command,FILELIST,TOP,SCOPE,SDF,PLUSARGS)
sim_sdf_command = $(SIM) sim --threads $(SIM_THREADS) -sdf typ:$(3)=$(4) -f $(1) --top $(2) $(5)

# Gate-level simulation with the layout's delays and the cells' timing checks
#   $(call sim_sdf_checks_command,FILELIST,TOP,SCOPE,SDF,DELAYS,MACROS,VIOLATIONS,PLUSARGS)
# DELAYS takes min, typ or max of each SDF triple, and MACROS (space-separated)
# are modules without specify blocks, which take their SDF delays at their
# pins. Negative limits act, a violation makes the cell's state unknown, and
# every violation goes to the file VIOLATIONS.
sim_comma := ,
sim_space := $(subst ,, )
sim_sdf_checks_command = $(SIM) sim --threads $(SIM_THREADS) -sdf $(5):$(3)=$(4) +neg_tchk -tchk_xgen -tchk_report $(7) \
	-sdf_macro $(subst $(sim_space),$(sim_comma),$(strip $(6))) -f $(1) --top $(2) $(8)

# Figures of such a run: annotation counts and the violations in ns
#   $(call sim_sdf_summary_command,LOG,VIOLATIONS,VIOLATIONS_NS,FIGURES)
sim_sdf_summary_command = tools/sim_sdf_summary.py --log $(1) --violations $(2) --out $(3) --figures $(4)

# Equivalence reference of one level, written from its RTL
#   $(call equiv_ref_command,TOP,OUT,LIBERTY,RTL,BLACKBOXES,REMOVED_PORTS)
equiv_ref_command = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(3)) $(addprefix --blackbox ,$(5)) \
	$(addprefix --remove-port ,$(6)) --threads $(EQUIV_THREADS) --findings $(2).findings -o $(2) $(4)

# Job keys: where a reset synchronizer's clear and test reset are one net, its
# test-mode select has equal arms by design, and the checker is told to
# accept that; the guard against pulses is turned off where a job has
# several clocks
EQUIV_KEYS := logic_that_cancels=allow
EQUIV_GUARD_OFF := control_rule=off

# Whether a job in DIR stopped at the guard against pulses on NAME, a
# register with no partner in the reference
#   $(call equiv_guard_named,DIR,NAME)
equiv_guard_named = grep -q 'control-hazard $(2) ' $(1)/eqcheck.out

# Equivalence job, run in the real path of DIR with its inputs one folder
# below, and passed only on exit 0 unless another code is expected
#   $(call equiv_job_command,DIR,TOP,REFERENCE,NETLIST,LIBERTY,CLOCKS,CONSTANTS,HINTS,KEYS,EXPECT)
EQUIV_BUDGET_S ?= 1200
equiv_job_command = tools/equiv_job.py --tool $(EQUIV) --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S) \
	--dir $(1) --top $(2) --reference $(3) --netlist $(4) $(addprefix --lib ,$(5)) $(addprefix --clock ,$(6)) \
	$(addprefix --constant ,$(7)) $(addprefix --hints ,$(8)) $(addprefix --key ,$(9)) --expect $(if $(10),$(10),0)

# Equivalence from a reset of two RTL copies, the candidate in generic gates,
# passed only on exit 0 unless another code is expected
#   $(call equiv_reset_job_command,DIR,TOP,REFERENCE,CANDIDATE,LIBERTY,CLOCKS,CONSTANTS,RESETS,KEYS,EXPECT)
equiv_reset_job_command = tools/equiv_job.py --tool $(EQUIV) --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S) \
	--dir $(1) --top $(2) --reference $(3) --netlist $(4) $(addprefix --lib ,$(5)) $(addprefix --clock ,$(6)) \
	$(addprefix --constant ,$(7)) --mode reset $(addprefix --reset ,$(8)) --key fine_cells=both \
	$(addprefix --key ,$(9)) --expect $(if $(10),$(10),0)

# Fail early when a tool of the flow is missing
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
		command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: the flow's four tools are installed"

include tools/cells.mk
