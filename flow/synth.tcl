# ==============================================================================
# synth.tcl : Yosys synthesis with scan-enabled clock gates
# ==============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Black-box parameters
# read_slang passes a genvar of a black box's generate loop on as a parameter
# of its instances, which the netlist readers refuse. The top overrides no
# parameter of a black box, so every one on their instances is removed.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    set file [open $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil]
    set cell_type ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*cell \\(\S+) } $line -> cell_type]} {
            continue
        }
        if {$cell_type in $::env(SYNTH_BLACKBOXES) && [regexp {^\s*parameter \\(\S+) } $line -> name]} {
            setparam -unset $name t:$cell_type
        } elseif {![regexp {^\s*(parameter|connect) } $line]} {
            set cell_type ""
        }
    }
    close $file
}

# ------------------------------------------------------------------------------
# Inferred memories
# ------------------------------------------------------------------------------

# Every store in this design is an SRAM macro, so an inferred memory above the
# limit is an RTL fault and stops the run here. The register arrays are then
# mapped to flip-flops word by word, ahead of coarse synthesis, whose memory
# passes widen them (eight vnu entries a word) or drop a constant bit, after
# which the flops no longer carry their RTL names.
memory_collect
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
memory_map

# ------------------------------------------------------------------------------
# Coarse synthesis, module hierarchy kept
# ------------------------------------------------------------------------------

set adder_map "-extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v"
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$adder_map

# ------------------------------------------------------------------------------
# Fine synthesis
# ------------------------------------------------------------------------------

synth -top $::env(DESIGN_NAME) -run fine: {*}$adder_map
chformal -remove
delete t:\$print
renames -wire
opt -purge
techmap -map $::env(LATCH_MAP_FILE)

# Clock gates
# Registers that share a clock and an enable get one sg13g2_slgcp_1. Its SCE
# input is tied low here and moved to scan_en by the scan stage, so the gates
# pass the clock during shift.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE \
  -min_net_size $::env(CLOCK_GATE_MIN_REGISTERS)

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
