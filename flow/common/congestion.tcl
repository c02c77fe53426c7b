# Global-route congestion of a placed database
#
# openroad congestion.tcl with DATABASE, PLATFORM_DIR, MIN_ROUTING_LAYER,
# MAX_ROUTING_LAYER, MIN_CLK_ROUTING_LAYER and REPORT in the environment

read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -verbose -allow_congestion -congestion_report_file $::env(REPORT)
