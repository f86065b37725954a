# fdeq: the top's own parts of the stage rules, included by the Makefile
# The stage rule takes COMMAND_<stage>_fdeq and INPUTS_<stage>_fdeq where they exist. The top places
# with its own script because its scan chains run through the lanes.

LANE_VIEWS ?= build/fdeq_lane
export LANE_VIEWS

# The top runs at its own fixed thread counts, so that its results repeat: 8, and 12 for the
# detailed route and the ECO, which routes the whole layout again
OPENROAD_TOP := openroad -no_init -exit -threads 8
OPENROAD_ROUTE := openroad -no_init -exit -threads 12
COMMAND_floorplan_fdeq = $(OPENROAD_TOP) flow/lib/floorplan.tcl
COMMAND_pdn_fdeq = $(OPENROAD_TOP) flow/lib/pdn.tcl
COMMAND_route_fdeq = $(OPENROAD_ROUTE) flow/lib/route.tcl
# The top's ECO repairs hold in functional mode, then in shift mode, one session each. Each pass
# routes the whole layout again, so it runs at the route stage's 12 threads.
COMMAND_eco_fdeq = bash -c 'ECO_MODE=func ECO_TO=5_2_eco_func $(OPENROAD_ROUTE) flow/lib/eco.tcl && \
	ECO_MODE=shift ECO_FROM=5_2_eco_func $(OPENROAD_ROUTE) flow/lib/eco.tcl'

# One more repair round after the ECO, in each mode, on the parasitics of the ECO's route. It routes
# only the nets that it changes, so the wires that it timed stay.
PREVIOUS_repair := eco
OUTPUT_repair = build/$(1)/5_3_repair.odb
INPUTS_repair_fdeq = build/fdeq/eco.hash $(LIB) flow/lib/extract.tcl flow/fdeq/eco.tcl flow/fdeq/repair.tcl \
	$(wildcard constraints/fdeq.*.sdc)
COMMAND_repair_fdeq = bash -c 'REPAIR_MODE=func REPAIR_TO=5_3_repair_func $(OPENROAD_ROUTE) flow/fdeq/repair.tcl && \
	REPAIR_MODE=shift REPAIR_FROM=5_3_repair_func $(OPENROAD_ROUTE) flow/fdeq/repair.tcl'
$(eval $(call stage_rule,fdeq,repair))

# The repair stage is not in the chain to the views yet: its route stopped on SE pins without an
# access point (DRT-1231), and each restart in the session began again from the first round.
COMMAND_final_fdeq = $(OPENROAD_TOP) flow/lib/views.tcl

INPUTS_floorplan_fdeq = $(call INPUTS_floorplan,fdeq) flow/fdeq/outline.tcl \
	$(LANE_VIEWS)/fdeq_lane.lef $(LANE_VIEWS)/fdeq_lane_ss.lib
INPUTS_pdn_fdeq = $(call INPUTS_pdn,fdeq) flow/fdeq/settings.tcl

# Global placement is a stage of its own at the top, since it takes an hour and the steps after it
# are where placement is tuned
PREVIOUS_gplace := pdn
OUTPUT_gplace = build/$(1)/3_1_place_gp.odb
INPUTS_gplace_fdeq = build/fdeq/pdn.hash $(LIB) flow/fdeq/settings.tcl flow/fdeq/gplace.tcl constraints/fdeq.func.sdc
COMMAND_gplace_fdeq = $(OPENROAD_TOP) flow/fdeq/gplace.tcl
$(eval $(call stage_rule,fdeq,gplace))
fdeq-place: fdeq-gplace

INPUTS_place_fdeq = build/fdeq/gplace.hash $(LIB) flow/lib/scan.tcl flow/lib/report.tcl flow/lib/pins.tcl \
	flow/fdeq/settings.tcl flow/fdeq/scan.tcl flow/fdeq/notch.tcl flow/fdeq/place.tcl constraints/fdeq.func.sdc
COMMAND_place_fdeq = $(OPENROAD_TOP) flow/fdeq/place.tcl

# Placed layout and global-route congestion pictures. The GUI draws them on Qt's offscreen platform.
.PHONY: fdeq-pictures
fdeq-pictures: fdeq-place
	LEVEL=fdeq QT_QPA_PLATFORM=offscreen timeout $(STAGE_TIMEOUT) openroad -no_init -gui -threads $(NUM_THREADS) \
	  flow/fdeq/pictures.tcl > build/fdeq/pictures.log 2>&1
	magick runs/fdeq_place.png -colors 32 runs/fdeq_place.png
	magick runs/fdeq_congestion.png -colors 32 runs/fdeq_congestion.png

# The top's clock stage brings each branch to the clock plan
INPUTS_cts_fdeq = build/fdeq/place.hash $(LIB) flow/lib/scan.tcl flow/fdeq/settings.tcl flow/fdeq/scan.tcl flow/fdeq/cts.tcl \
	constraints/fdeq.func.sdc
COMMAND_cts_fdeq = $(OPENROAD_TOP) flow/fdeq/cts.tcl

# The top's global route legalizes with a wider reach, for cells that repair drops into the notch
INPUTS_groute_fdeq = build/fdeq/cts.hash $(LIB) flow/fdeq/settings.tcl flow/fdeq/notch.tcl flow/fdeq/groute.tcl constraints/fdeq.func.sdc
COMMAND_groute_fdeq = $(OPENROAD_TOP) flow/fdeq/groute.tcl

# Route fix after the ECO: the nets of the last route's violations and their neighbours are routed
# again, no cell moves. Not in the chain to the views yet.
PREVIOUS_fix := eco
OUTPUT_fix = build/$(1)/5_3_fix.odb
INPUTS_fix_fdeq = build/fdeq/eco.hash $(LIB) flow/fdeq/settings.tcl flow/fdeq/fix.tcl
COMMAND_fix_fdeq = $(OPENROAD_ROUTE) flow/fdeq/fix.tcl
$(eval $(call stage_rule,fdeq,fix))
