.PHONY: congestion-column congestion-column-bad

# CONGESTION COLUMN
# Overflow by layer in a column of the routed layout against the rest of the
# die, and the buses that take its tracks, from the router's last global
# route. The column defaults to the one that overflowed in release 3.0.
CONGESTION_X0 ?= 45
CONGESTION_X1 ?= 60
CONGESTION_SHAPES ?= guides

congestion-column: $(PNR_DIR)/route.odb scripts/congestion_column.tcl
	CONGESTION_DB=$< CONGESTION_X0=$(CONGESTION_X0) CONGESTION_X1=$(CONGESTION_X1) \
	    CONGESTION_SHAPES=$(CONGESTION_SHAPES) CONGESTION_OUT=$(PNR_DIR)/congestion_column.txt \
	    $(PNR) $(PNR_FLAGS) scripts/congestion_column.tcl

# The database that routing starts from holds no global route, and a window
# past the die's east edge holds no gcell.
congestion-column-bad: $(PNR_DIR)/$(ROUTE_SOURCE_STAGE).odb $(PNR_DIR)/route.odb scripts/congestion_column.tcl
	mkdir -p $(CHECKS_DIR)
	! CONGESTION_DB=$< $(PNR) $(PNR_FLAGS) scripts/congestion_column.tcl > $(CHECKS_DIR)/congestion_unrouted.log 2>&1
	grep '^FAIL no global route in' $(CHECKS_DIR)/congestion_unrouted.log
	! CONGESTION_DB=$(PNR_DIR)/route.odb CONGESTION_X0=1000 CONGESTION_X1=1010 \
	    $(PNR) $(PNR_FLAGS) scripts/congestion_column.tcl > $(CHECKS_DIR)/congestion_window.log 2>&1
	grep '^FAIL window 1000.00 to 1010.00 um is not inside the die' $(CHECKS_DIR)/congestion_window.log
