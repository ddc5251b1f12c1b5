# Extra antenna diodes of the lane, each at its net's gate
# Sign-off read net _21624_ at a met4 side-area ratio of 2982 against 2952
# on the gate B_N of a nor2b_1 (run L13), where the router's checker reads
# 670: sign-off takes that pin's gate area 4.45 times smaller. Two more
# diodes raise the ratio that the kit allows beside the gate.
set eco_diodes {
    _21624_ 2
}
