# Registers whose next state the ECO changes, by their names in the patched
# synthesis (* stands for any index), each with its reason.
u_fe.step_value[*]_reg  the step is now the slip-limited one, slip_next - slip_now, with the rounded Gardner error behind it
u_fe.u_timing.slip[*][*]_reg  new: each channel's sum of steps in its burst, cleared at the burst's first on-time interpolant and held within 16 samples
bank_hold_reg  a burst that the front end still holds now counts as near, so the bank is not held while it waits for its last sample
en_bank_reg  the same nearness, for the bank region's clock gate
en_fe_reg  the same nearness, for the front-end region's clock gate
en_eq_reg  the same nearness, for the equalizer region's clock gate
en_mem_reg  the same nearness, for the memory region's clock gate
