# AHB-LITE MEND
# One patch mends the pending bit and the core reset's assertion on the
# AHB-Lite side in both delivered releases: the low-power slice takes it in
# its sources and a new layout, and release 2.1 in its sources and a
# metal-only edit of its layout.
AHBFIX_RTL_PATCH := eco/ahbfix/rtl.patch
AHBFIX_SCRIPT := eco/ahbfix/eco.tcl
