# ------------------------------------------------------------------------------
# layout.tcl : laypnr's own options for the layout scripts
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------ clock tree
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. Sign-off
# holds the registers at the ports to 30 ps of the mean arrival.
set tree_options {-max_skew 20}

# ------------------------------------------------------------------ repair
# laypnr's repairs also buffer nets into and over hardened blocks against switching
# neighbours, which no limit of sign-off asks for. At the top that took 3,000
# buffers in the spine's crowded ends, so those cures are off.
proc router_setup {} {
    set_signoff_parts -noise_cures 0
}

# laypnr's hold repair also pads ends that meet the margin already, to keep some in
# hand. On the routed wires of the top that added 1,042 buffers, every one on an end
# 13 ps or more over the ECO's margin, so the ECO pads only the ends that miss.
set eco_hold_options {-hold_missed_only}
