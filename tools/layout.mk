# PLACE AND ROUTE
# laypnr runs the stock flow and the project's own layout scripts. It takes
# OpenROAD's command line, so the flow only needs the executable.
export OPENROAD_EXE = /usr/local/bin/laypnr
LAYOUT_EXE = $(OPENROAD_EXE)

# Warnings of a constraint that matches nothing, which fail the floorplan
UNMATCHED_CONSTRAINT = WARNING STA-[0-9]+\].*(not found|does nothing|names nothing)
