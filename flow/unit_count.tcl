yosys -import

set top $::env(SYNTH_TOP)
set output $::env(SYNTH_OUTPUT)

foreach source $::env(SYNTH_SOURCES) {
    read_verilog -defer $source
}

# hierarchy kept, so that each instance can be counted on its own
synth_ecp5 -top $top -nowidelut -noflatten -json $output/$top.json
tee -o $output/utilization.txt stat -top $top
