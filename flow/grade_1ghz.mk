# 1.0 GHz grade of revision A: the product's settings but these

# synthesis
export SYNTH_DELAY_PS := 850

# placement and the tree: repair every failing endpoint, not only the worst tenth
export SETUP_REPAIR_PERCENT := 100
