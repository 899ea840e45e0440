# ==============================================================================
# dtf_top_func.sdc : functional constraints with one that matches nothing
# ==============================================================================

source constraints/dtf_top_func.sdc

set_false_path -to [get_ports trk_spare]
