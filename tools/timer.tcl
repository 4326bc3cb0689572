# ==========================================================================
# timer.tcl : laypnr timer settings for the flow's timing reports
# ==========================================================================

# laypnr adds a term for inputs of one gate that switch together on one net,
# which sign-off's timer does not (5.4 ps on an OA331 of run 014's worst
# path).  The stage timing reports go without it, so that they read as
# sign-off reads; repair keeps it, for the margin.
set_joint_inputs 0
