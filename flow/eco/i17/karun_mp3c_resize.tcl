# ECO resizing of the top, each cell with its new master
# Sign-off read net37712 (load_slew50275/X to rebuffer3422/A, about 620 um)
# at 0.754 ns of slew at ss against 0.75 (run S-T21), with 0.1715 pF of wire
# where the flow's extraction reads 0.1578 pF and 0.700 ns, inside the 5%
# that the repair on the extracted routes keeps in hand. A buf_6 in place of
# the buf_4 drives it.
set eco_resize {
    load_slew50275 sky130_fd_sc_hd__buf_6
}
