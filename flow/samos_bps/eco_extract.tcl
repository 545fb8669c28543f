source $::env(SCRIPTS_DIR)/util.tcl

# extraction of the routed top for the ECO, as the flow's final
# report makes it, in a session of its own: extraction rewrites the order of
# each net's wires in the database, and a database written after it broke
# the detailed router's connectivity check (checkConnectivity on
# scan_out[3], after 1.4 million violations in the first pass)
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
