# buffers from repair at global route
global_connect

# The congestion map is filled only while the GUI runs, so the table for the picture is written
# from an offscreen GUI session.
gui::show "gui::set_heatmap Routing rebuild; gui::dump_heatmap Routing $::env(REPORTS_DIR)/5_1_congestion.csv" false
