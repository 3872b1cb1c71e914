# Muchalat-BRX slice: sign-off settings that release 1.0 and the 1.1 ECO share

# about 150,000 placed cells on 5.9 mm2: every tool gets three times its
# usual time
patience = 3

# clk_axi is phase aligned with clk_core and timed with it in the SDC
related_clocks = [["clk_core", "clk_axi"]]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Power and IR drop at full load: the workload run's window in which all four channels are busy.
# The idle stretch of the same run gives the idle-to-full-load ratio in our own power script.
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/brx_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_slice_shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_axi_n", "rst_adc_n"]
modes = ["func"]
reason = "asynchronous reset pins, each asserted and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray_sync*.u_sync.d", "u_fifo.rd_gray_sync*.u_sync.d"]
reason = "Gray-coded write and read pointers of the sample FIFO, one bit into each two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_flush_sync.d", "u_rsync_core.synced_reset"]
reason = "write-side reset state of the sample FIFO into clk_core (the flush), and the synchronized clk_core reset into the FIFO's write side"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.drop_toggle"]
reason = "toggle of the sample FIFO for each word dropped while full, counted in clk_core after its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.store"]
reason = "sample FIFO words, read into fifo_data only once the synchronized Gray write pointer shows them written"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after placement; scan_in and scan_out are rewired to the chains, and the slice works with scan_mode and scan_en low"

[[retimed]]
registers = ["u_fft.u_split.rotated_im[2]", "u_fft.u_split.rotated_im[3]", "u_fft.u_split.rotated_im[4]", "u_fft.u_split.rotated_im[5]", "u_fft.u_split.rotated_im[6]", "u_fft.u_split.rotated_im[7]", "u_fft.u_split.rotated_im[8]", "u_fft.u_split.rotated_im[9]"]
reason = "synthesis removes bits 2 to 9 of the split's rotated_im because nothing reads them: low_im and high_im keep bits 12 and up of a sum and a difference with A << 10, whose ten low bits are 0, so no carry or borrow comes out of those bits"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitch puts where a chain passes from one clock domain to the next; transparent on the low phase of the clock that they leave, and only in the chain's path"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the slice has no protected registers, so the AXI protection attribute is not used"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register and window word is 32 bits and accessed whole, so the byte offset in the address is not used; byte lanes come from the write strobes"

[[allow]]
what = "unread_input"
names = ["mac_grant_desc[61]", "mac_grant_desc[62]", "mac_grant_desc[63]"]
reason = "reserved bits of the grant descriptor, ignored as the interface states"

[[allow]]
what = "unread_input"
names = ["mac_grant_desc[23]", "mac_grant_desc[24]", "mac_grant_desc[25]", "mac_grant_desc[26]", "mac_grant_desc[27]", "mac_grant_desc[28]", "mac_grant_desc[29]", "mac_grant_desc[30]", "mac_grant_desc[31]", "mac_ts_value[23]", "mac_ts_value[24]", "mac_ts_value[25]", "mac_ts_value[26]", "mac_ts_value[27]", "mac_ts_value[28]", "mac_ts_value[29]", "mac_ts_value[30]", "mac_ts_value[31]"]
reason = "slice time is ten times the timestamp in 24 wrapping bits, so only the low 23 bits of the timestamp and of the grant's start time reach it"

[[allow]]
what = "constant_output"
names = ["mac_dec_data[29]"]
reason = "the channel field of a decision word is three bits wide, and with CHANNELS = 4 its top bit is always 0"
