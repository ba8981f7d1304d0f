# Tool command lines of the netlist checks

# Netlist simulation: four states from unknown, no cell delays
SIMULATE_NETLIST ?= poppy sim --threads 4 -nospecify

# Layout database reader, for the netlist of a stage
LAYOUT ?= laypnr -exit

# Synthesis as tools/synth.tcl runs it, keeping the inner stages as hints: STAGES OUT_DIR SDC RTL_FILES
SYNTHESIZE_WITH_STAGES = gatesyn tools/synth_stages.tcl

# Equivalence of a netlist with the RTL: TOP WORK_FOLDER NETLIST STAGES RTL_FILES
CHECK_EQUIVALENCE = tools/equivalence.sh

# Equivalence of two netlists, register by register: TOP WORK_FOLDER GOLDEN CANDIDATE
CHECK_NETLIST_EQUIVALENCE = tools/equivalence_netlists.sh

# Points where two netlists differ, for the ECO: TOP WORK_FOLDER OLD NEW LIST
FIND_ECO_POINTS = tools/eco_points.sh
