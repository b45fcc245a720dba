# ----------------------------------------------------------------------------
# hold_repair.tcl  Hold repair in two passes
# ----------------------------------------------------------------------------

# The fill data inputs need 40 to 50 ps of hold delay at FF between the
# pin and the first register (input delay 0 at the mean arrival, registers
# up to 21.5 ps after it), which the repair gave as three or four BUFx2
# per bit: 1,843 of the 2,124 hold buffers north of y 143 um in run X
# stood on fill data inputs, under the fill pins, where the global route
# ended over capacity. HB4xp67 gives 34 ps at FF against 13 ps for BUFx2,
# for 1.4 times the area, but up to 200 ps at SS, so it is used only in a
# first pass that keeps 500 ps of setup slack on every path it delays: the
# l2_clk inputs and scan shift paths. The second pass repairs the rest with
# the usual buffers. In run Y's trial the clock tree stage then left 624
# hold cells north of y 143 um instead of 1,825, and the whole route after
# global route repair ended within capacity.
proc repair_hold_two_pass {hold_margin setup_margin} {
    set delay_cell [get_lib_cells */HB4xp67_ASAP7_75t_R]
    set buffers [get_lib_cells */BUFx*_ASAP7_75t_*]
    set_dont_use $buffers
    unset_dont_use $delay_cell
    repair_timing -hold -hold_margin $hold_margin -setup_margin 500 -verbose
    set_dont_use $delay_cell
    unset_dont_use $buffers
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
}
