# Layout settings of release 1.2's slice, which every stage of its layout reads
# Release 1.0's outline in um and its pins, which the sign-off's frozen check holds against release 1.1's
# layout, and the tree builder's copies of each clock gate
LP_SLICE_OUTLINE := 111.456 112.320
LP_SLICE_PINS := $(B)/hpt_slice/6_final.def
LP_LAYOUT_SETTINGS := SLICE_OUTLINE="$(LP_SLICE_OUTLINE)" SLICE_PINS=$(LP_SLICE_PINS) CLOCK_GATE_COPIES=1
