# Registers whose next state the ECO changes, by their names in the patched
# synthesis (* stands for any index), each with its reason.
u_fe.step_value[*]_reg  the step is now rounded and cut to the slip's room, two cycles later
u_fe.step_valid_reg  the step goes back two cycles later
u_fe.step_channel[*]_reg  the step goes back two cycles later
u_fe.u_timing.stage[3]_reg  new: the first extra cycle of the step
u_fe.u_timing.stage[4]_reg  new: the second extra cycle of the step
u_fe.u_timing.coarse[*]_reg  new: the error turned and rounded, h - 1 - e, in the first extra cycle (turned's upper 18 bits, which synthesis names after the wire that reads them)
u_fe.u_timing.turned_gain[*]_reg  new: the loop gain that goes with it
u_fe.u_timing.turned_channel[*]_reg  new: the channel that goes with it
u_fe.u_timing.turned_slip[*]_reg  new: the channel's slip, taken with it
u_fe.u_timing.room_down[0]_reg  new: bit 0 of that slip, which synthesis names after the room below the slip, whose bit 0 it is
u_fe.u_timing.shifted[*]_reg  new: the rounded step before its limits, in the second extra cycle
u_fe.u_timing.shifted_channel[*]_reg  new: the channel that goes with it
u_fe.u_timing.upper[*]_reg  new: the largest step that the channel's slip leaves room for, in the second extra cycle
u_fe.u_timing.lower[*]_reg  new: the smallest step that the channel's slip leaves room for, in the second extra cycle
u_fe.u_timing.slip[*][*]_reg  new: each channel's sum of steps in its burst, cleared at the burst's first on-time interpolant and held within 16 samples
bank_hold_reg  a burst that the front end still holds now counts as near, so the bank is not held while it waits for its last sample
en_bank_reg  the same nearness, for the bank region's clock gate
en_fe_reg  the same nearness, for the front-end region's clock gate
en_eq_reg  the same nearness, for the equalizer region's clock gate
en_mem_reg  the same nearness, for the memory region's clock gate
