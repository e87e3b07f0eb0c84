# 1.0 GHz grade of revision A: the product's settings but these

# synthesis
export SYNTH_DELAY_PS := 850

# placement and the tree: repair every failing endpoint, not only the worst
# tenth, and time the gate enables against their early clock from placement
export SETUP_REPAIR_PERCENT := 100
export GATE_CLOCK_EARLY := 150

# the tree: each scan chain starts and ends on the leaf nearest the mean,
# and early port registers are held nearer it
export SCAN_ENDS_AT_MEAN := 1
export PORT_SKEW_TARGET := 25
export CLOCK_RAISE_SPAN_DRIVER := 1

# global routing: repair without removing buffers, since on the grade's first
# global route the incremental router's usage wrapped (GRT-0229) in the first
# setup repair, whose moves then began with removing buffers; repair may add
# them, since the second one's worst path crossed the die from the header
# loop to queue 4 on a 44.6 fF wire
export GROUTE_REPAIR_MOVES := buffer,sizeup,swap,vt_swap
