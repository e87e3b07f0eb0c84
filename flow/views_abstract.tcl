set views $::env(VIEWS_DIR)
read_db $::env(FLOW_OUT)/final.odb

# Every occupied layer is blocked over the whole outline, which leaves the
# pins as the only openings for the chip level.
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_TOP).lef
