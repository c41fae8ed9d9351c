yosys -import

set top $::env(SYNTH_TOP)
set output $::env(SYNTH_OUTPUT)

foreach source $::env(SYNTH_SOURCES) {
    read_verilog -defer $source
}

synth_ecp5 -top $top -nowidelut -json $output/$top.json
tee -o $output/utilization.txt stat -top $top

# an out-of-context unit has no pads, so its I/O registers stay in the fabric
if {[info exists ::env(SYNTH_OUT_OF_CONTEXT)]} {
    setattr -unset syn_useioff
    write_json $output/$top.json
}
