# Abstract LEF of the hard macro
set_thread_count $::env(THREADS)
read_db $::env(FINAL_DB)

# Every occupied layer is blocked over the whole outline, notch included, so clip_notch.py cuts the notch out
# afterwards. The shape-by-shape abstract is no better here, because it also copies the floorplan's own notch
# obstructions and runs to millions of rectangles on a routed block.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUTPUT)
