# MODES

[[mode]]
name = "func"
sdc = ["constraints/issoire_iocb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/issoire_iocb_shift.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis, so scan_out is driven only in the placed netlist"

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["ahb_hresp", "fab_prb_kind[0]", "fab_prb_kind[1]"]
reason = "interface.rst: the slave always answers OKAY, and the only probe sent is a read probe (code 0); both ports stay for the bus and fabric protocols"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]", "ahb_htrans[0]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "interface.rst: every AHB access is a word access (byte offset and size ignored), htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and no register has a writable bit at 15:14, 23:22 or 31:30"

# CROSSINGS
# fclk and lclk are asynchronous. The resets are asserted asynchronously and
# released through rst_sync; each entry's reason is the scheme of spec.rst.

[[crossing]]
scheme = "reset"
from = ["lclk_rst_n"]
to = ["u_lclk_rst_sync.released", "u_lclk_rst_sync.reset_stage1"]
modes = ["func"]
reason = "the link reset clears the link port registers at once through the two-stage lclk reset synchronizer, which releases them. Its released output reaches the rest of the lclk side only through the synchronizer of link_run, which clears them at an lclk edge"

[[crossing]]
scheme = "reset"
from = ["fclk_rst_n"]
to = ["u_lclk_hub_rst_sync.released", "u_lclk_hub_rst_sync.reset_stage1", "u_lclk_rst_sync.released", "u_lclk_rst_sync.reset_stage1"]
modes = ["func"]
reason = "a hub reset also resets the lclk domain: it is asserted asynchronously there and released through the lclk synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_*_fifo.read_gray", "u_*_fifo.write_gray", "u_*_ptr.source_gray", "u_*_count.source_gray", "u_posted_freed.source_gray", "u_nonposted_issued.source_gray"]
reason = "Gray-coded FIFO pointers and event counts into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_posted_cmd_fifo.read_bin[3]", "u_posted_cmd_fifo.write_bin[3]", "u_nonposted_cmd_fifo.read_bin[3]", "u_nonposted_cmd_fifo.write_bin[3]", "u_posted_write_ptr.source_count[8]", "u_nonposted_write_ptr.source_count[8]", "u_posted_read_ptr.source_count[8]", "u_nonposted_read_ptr.source_count[8]", "u_posted_freed.source_count[5]", "u_nonposted_issued.source_count[4]", "u_link_corrected_count.source_count[3]", "u_link_poison_count.source_count[3]", "u_overflow_count.source_count[3]", "u_slot_fifo.write_bin[3]"]
reason = "the top bit of a Gray code equals the top bit of its binary count, so synthesis merges the two registers and keeps the binary name for these fourteen. No other bit of a binary count may reach a synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_credit_mgr.u_fab_credit.flush_ack", "u_credit_mgr.u_link_credit.clear_done", "u_credit_mgr.u_link_credit.link_active", "u_ahb_regs.inject_link_arm", "u_link_ingress.inject_taken", "u_link_ingress.inject_done"]
reason = "level flags of the link-reset handshake (flush_ack, clear_done, link_active) and of the link error-injection handshake (arm, taken, done), each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_posted_cmd_fifo.g_entry[*].word", "u_nonposted_cmd_fifo.g_entry[*].word", "u_slot_fifo.g_entry[*].word", "u_release_fifo.g_entry[*].word"]
reason = "FIFO words, read only after the synchronized write pointer shows them written and not rewritten before the synchronized read pointer frees them"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.inject_fields"]
reason = "error-injection fields, loaded only as inject_link_arm rises after the link side has dropped its copy of the previous arm, held while it is up, and taken by the link side only when its synchronized copy rises"

[[crossing]]
scheme = "qualified"
from = ["u_credit_mgr.u_fab_credit.credit_shadow"]
reason = "initial link credits, loaded from CREDIT_INIT only while the fabric side flushes and acknowledges, and taken by the link side only on its step to run, after the synchronized flush_ack has fallen"

# POWER

[power]
# Feed points where the chip's TopMetal2 straps, 100 um apart for each net,
# cross the TopMetal1 stripes. Written by flow/power_sources.tcl (make power-sources).
sources.VDD = [
  ["TopMetal1", 29.68, 50.0],
  ["TopMetal1", 29.68, 150.0],
  ["TopMetal1", 29.68, 250.0],
  ["TopMetal1", 29.68, 350.0],
  ["TopMetal1", 29.68, 450.0],
  ["TopMetal1", 29.68, 550.0],
  ["TopMetal1", 29.68, 650.0],
  ["TopMetal1", 29.68, 750.0],
  ["TopMetal1", 29.68, 850.0],
  ["TopMetal1", 29.68, 950.0],
  ["TopMetal1", 29.68, 1050.0],
  ["TopMetal1", 29.68, 1150.0],
  ["TopMetal1", 29.68, 1250.0],
  ["TopMetal1", 105.28, 50.0],
  ["TopMetal1", 105.28, 150.0],
  ["TopMetal1", 105.28, 250.0],
  ["TopMetal1", 105.28, 350.0],
  ["TopMetal1", 105.28, 450.0],
  ["TopMetal1", 105.28, 550.0],
  ["TopMetal1", 105.28, 650.0],
  ["TopMetal1", 105.28, 750.0],
  ["TopMetal1", 105.28, 850.0],
  ["TopMetal1", 105.28, 950.0],
  ["TopMetal1", 105.28, 1050.0],
  ["TopMetal1", 105.28, 1150.0],
  ["TopMetal1", 105.28, 1250.0],
  ["TopMetal1", 180.88, 50.0],
  ["TopMetal1", 180.88, 150.0],
  ["TopMetal1", 180.88, 250.0],
  ["TopMetal1", 180.88, 350.0],
  ["TopMetal1", 180.88, 450.0],
  ["TopMetal1", 180.88, 550.0],
  ["TopMetal1", 180.88, 650.0],
  ["TopMetal1", 180.88, 750.0],
  ["TopMetal1", 180.88, 850.0],
  ["TopMetal1", 180.88, 950.0],
  ["TopMetal1", 180.88, 1050.0],
  ["TopMetal1", 180.88, 1150.0],
  ["TopMetal1", 180.88, 1250.0],
  ["TopMetal1", 256.48, 50.0],
  ["TopMetal1", 256.48, 150.0],
  ["TopMetal1", 256.48, 250.0],
  ["TopMetal1", 256.48, 350.0],
  ["TopMetal1", 256.48, 450.0],
  ["TopMetal1", 256.48, 550.0],
  ["TopMetal1", 256.48, 650.0],
  ["TopMetal1", 256.48, 750.0],
  ["TopMetal1", 256.48, 850.0],
  ["TopMetal1", 256.48, 950.0],
  ["TopMetal1", 256.48, 1050.0],
  ["TopMetal1", 256.48, 1150.0],
  ["TopMetal1", 256.48, 1250.0],
  ["TopMetal1", 332.08, 50.0],
  ["TopMetal1", 332.08, 150.0],
  ["TopMetal1", 332.08, 250.0],
  ["TopMetal1", 332.08, 350.0],
  ["TopMetal1", 332.08, 450.0],
  ["TopMetal1", 332.08, 550.0],
  ["TopMetal1", 332.08, 650.0],
  ["TopMetal1", 332.08, 750.0],
  ["TopMetal1", 332.08, 850.0],
  ["TopMetal1", 332.08, 950.0],
  ["TopMetal1", 332.08, 1050.0],
  ["TopMetal1", 332.08, 1150.0],
  ["TopMetal1", 332.08, 1250.0],
  ["TopMetal1", 407.68, 50.0],
  ["TopMetal1", 407.68, 150.0],
  ["TopMetal1", 407.68, 250.0],
  ["TopMetal1", 407.68, 350.0],
  ["TopMetal1", 407.68, 450.0],
  ["TopMetal1", 407.68, 550.0],
  ["TopMetal1", 407.68, 650.0],
  ["TopMetal1", 407.68, 750.0],
  ["TopMetal1", 407.68, 850.0],
  ["TopMetal1", 407.68, 950.0],
  ["TopMetal1", 407.68, 1050.0],
  ["TopMetal1", 407.68, 1150.0],
  ["TopMetal1", 407.68, 1250.0],
  ["TopMetal1", 483.28, 50.0],
  ["TopMetal1", 483.28, 150.0],
  ["TopMetal1", 483.28, 250.0],
  ["TopMetal1", 483.28, 350.0],
  ["TopMetal1", 483.28, 450.0],
  ["TopMetal1", 483.28, 550.0],
  ["TopMetal1", 483.28, 650.0],
  ["TopMetal1", 483.28, 750.0],
  ["TopMetal1", 483.28, 850.0],
  ["TopMetal1", 483.28, 950.0],
  ["TopMetal1", 483.28, 1050.0],
  ["TopMetal1", 483.28, 1150.0],
  ["TopMetal1", 483.28, 1250.0],
  ["TopMetal1", 558.88, 50.0],
  ["TopMetal1", 558.88, 150.0],
  ["TopMetal1", 558.88, 250.0],
  ["TopMetal1", 558.88, 350.0],
  ["TopMetal1", 558.88, 450.0],
  ["TopMetal1", 558.88, 550.0],
  ["TopMetal1", 558.88, 650.0],
  ["TopMetal1", 558.88, 750.0],
  ["TopMetal1", 558.88, 850.0],
  ["TopMetal1", 558.88, 950.0],
  ["TopMetal1", 558.88, 1050.0],
  ["TopMetal1", 558.88, 1150.0],
  ["TopMetal1", 558.88, 1250.0],
  ["TopMetal1", 634.48, 50.0],
  ["TopMetal1", 634.48, 150.0],
  ["TopMetal1", 634.48, 250.0],
  ["TopMetal1", 634.48, 350.0],
  ["TopMetal1", 634.48, 450.0],
  ["TopMetal1", 634.48, 550.0],
  ["TopMetal1", 634.48, 650.0],
  ["TopMetal1", 634.48, 750.0],
  ["TopMetal1", 634.48, 850.0],
  ["TopMetal1", 634.48, 950.0],
  ["TopMetal1", 634.48, 1050.0],
  ["TopMetal1", 634.48, 1150.0],
  ["TopMetal1", 634.48, 1250.0],
  ["TopMetal1", 710.08, 50.0],
  ["TopMetal1", 710.08, 150.0],
  ["TopMetal1", 710.08, 250.0],
  ["TopMetal1", 710.08, 350.0],
  ["TopMetal1", 710.08, 450.0],
  ["TopMetal1", 710.08, 550.0],
  ["TopMetal1", 710.08, 650.0],
  ["TopMetal1", 710.08, 750.0],
  ["TopMetal1", 710.08, 850.0],
  ["TopMetal1", 710.08, 950.0],
  ["TopMetal1", 710.08, 1050.0],
  ["TopMetal1", 710.08, 1150.0],
  ["TopMetal1", 710.08, 1250.0],
  ["TopMetal1", 785.68, 50.0],
  ["TopMetal1", 785.68, 150.0],
  ["TopMetal1", 785.68, 250.0],
  ["TopMetal1", 785.68, 350.0],
  ["TopMetal1", 785.68, 450.0],
  ["TopMetal1", 785.68, 550.0],
  ["TopMetal1", 785.68, 650.0],
  ["TopMetal1", 785.68, 750.0],
  ["TopMetal1", 785.68, 850.0],
  ["TopMetal1", 785.68, 950.0],
  ["TopMetal1", 785.68, 1050.0],
  ["TopMetal1", 785.68, 1150.0],
  ["TopMetal1", 785.68, 1250.0],
  ["TopMetal1", 861.28, 50.0],
  ["TopMetal1", 861.28, 150.0],
  ["TopMetal1", 861.28, 250.0],
  ["TopMetal1", 861.28, 350.0],
  ["TopMetal1", 861.28, 450.0],
  ["TopMetal1", 861.28, 550.0],
  ["TopMetal1", 861.28, 650.0],
  ["TopMetal1", 861.28, 750.0],
  ["TopMetal1", 861.28, 850.0],
  ["TopMetal1", 861.28, 950.0],
  ["TopMetal1", 861.28, 1050.0],
  ["TopMetal1", 861.28, 1150.0],
  ["TopMetal1", 861.28, 1250.0],
  ["TopMetal1", 936.88, 50.0],
  ["TopMetal1", 936.88, 150.0],
  ["TopMetal1", 936.88, 250.0],
  ["TopMetal1", 936.88, 350.0],
  ["TopMetal1", 936.88, 450.0],
  ["TopMetal1", 936.88, 550.0],
  ["TopMetal1", 936.88, 650.0],
  ["TopMetal1", 936.88, 750.0],
  ["TopMetal1", 936.88, 850.0],
  ["TopMetal1", 936.88, 950.0],
  ["TopMetal1", 936.88, 1050.0],
  ["TopMetal1", 936.88, 1150.0],
  ["TopMetal1", 936.88, 1250.0],
  ["TopMetal1", 1012.48, 50.0],
  ["TopMetal1", 1012.48, 150.0],
  ["TopMetal1", 1012.48, 250.0],
  ["TopMetal1", 1012.48, 350.0],
  ["TopMetal1", 1012.48, 450.0],
  ["TopMetal1", 1012.48, 550.0],
  ["TopMetal1", 1012.48, 650.0],
  ["TopMetal1", 1012.48, 750.0],
  ["TopMetal1", 1012.48, 850.0],
  ["TopMetal1", 1012.48, 950.0],
  ["TopMetal1", 1012.48, 1050.0],
  ["TopMetal1", 1012.48, 1150.0],
  ["TopMetal1", 1012.48, 1250.0],
  ["TopMetal1", 1088.08, 50.0],
  ["TopMetal1", 1088.08, 150.0],
  ["TopMetal1", 1088.08, 250.0],
  ["TopMetal1", 1088.08, 350.0],
  ["TopMetal1", 1088.08, 450.0],
  ["TopMetal1", 1088.08, 550.0],
  ["TopMetal1", 1088.08, 650.0],
  ["TopMetal1", 1088.08, 750.0],
  ["TopMetal1", 1088.08, 850.0],
  ["TopMetal1", 1088.08, 950.0],
  ["TopMetal1", 1088.08, 1050.0],
  ["TopMetal1", 1088.08, 1150.0],
  ["TopMetal1", 1088.08, 1250.0],
  ["TopMetal1", 1163.68, 50.0],
  ["TopMetal1", 1163.68, 150.0],
  ["TopMetal1", 1163.68, 250.0],
  ["TopMetal1", 1163.68, 350.0],
  ["TopMetal1", 1163.68, 450.0],
  ["TopMetal1", 1163.68, 550.0],
  ["TopMetal1", 1163.68, 650.0],
  ["TopMetal1", 1163.68, 750.0],
  ["TopMetal1", 1163.68, 850.0],
  ["TopMetal1", 1163.68, 950.0],
  ["TopMetal1", 1163.68, 1050.0],
  ["TopMetal1", 1163.68, 1150.0],
  ["TopMetal1", 1163.68, 1250.0],
  ["TopMetal1", 1239.28, 50.0],
  ["TopMetal1", 1239.28, 150.0],
  ["TopMetal1", 1239.28, 250.0],
  ["TopMetal1", 1239.28, 350.0],
  ["TopMetal1", 1239.28, 450.0],
  ["TopMetal1", 1239.28, 550.0],
  ["TopMetal1", 1239.28, 650.0],
  ["TopMetal1", 1239.28, 750.0],
  ["TopMetal1", 1239.28, 850.0],
  ["TopMetal1", 1239.28, 950.0],
  ["TopMetal1", 1239.28, 1050.0],
  ["TopMetal1", 1239.28, 1150.0],
  ["TopMetal1", 1239.28, 1250.0],
  ["TopMetal1", 1314.88, 50.0],
  ["TopMetal1", 1314.88, 150.0],
  ["TopMetal1", 1314.88, 250.0],
  ["TopMetal1", 1314.88, 350.0],
  ["TopMetal1", 1314.88, 450.0],
  ["TopMetal1", 1314.88, 550.0],
  ["TopMetal1", 1314.88, 650.0],
  ["TopMetal1", 1314.88, 750.0],
  ["TopMetal1", 1314.88, 850.0],
  ["TopMetal1", 1314.88, 950.0],
  ["TopMetal1", 1314.88, 1050.0],
  ["TopMetal1", 1314.88, 1150.0],
  ["TopMetal1", 1314.88, 1250.0],
  ["TopMetal1", 1390.48, 50.0],
  ["TopMetal1", 1390.48, 150.0],
  ["TopMetal1", 1390.48, 250.0],
  ["TopMetal1", 1390.48, 350.0],
  ["TopMetal1", 1390.48, 450.0],
  ["TopMetal1", 1390.48, 550.0],
  ["TopMetal1", 1390.48, 650.0],
  ["TopMetal1", 1390.48, 750.0],
  ["TopMetal1", 1390.48, 850.0],
  ["TopMetal1", 1390.48, 950.0],
  ["TopMetal1", 1390.48, 1050.0],
  ["TopMetal1", 1390.48, 1150.0],
  ["TopMetal1", 1390.48, 1250.0],
  ["TopMetal1", 1466.08, 50.0],
  ["TopMetal1", 1466.08, 150.0],
  ["TopMetal1", 1466.08, 250.0],
  ["TopMetal1", 1466.08, 350.0],
  ["TopMetal1", 1466.08, 450.0],
  ["TopMetal1", 1466.08, 550.0],
  ["TopMetal1", 1466.08, 650.0],
  ["TopMetal1", 1466.08, 750.0],
  ["TopMetal1", 1466.08, 850.0],
  ["TopMetal1", 1466.08, 950.0],
  ["TopMetal1", 1466.08, 1050.0],
  ["TopMetal1", 1466.08, 1150.0],
  ["TopMetal1", 1466.08, 1250.0],
  ["TopMetal1", 1541.68, 50.0],
  ["TopMetal1", 1541.68, 150.0],
  ["TopMetal1", 1541.68, 250.0],
  ["TopMetal1", 1541.68, 350.0],
  ["TopMetal1", 1541.68, 450.0],
  ["TopMetal1", 1541.68, 550.0],
  ["TopMetal1", 1541.68, 650.0],
  ["TopMetal1", 1541.68, 750.0],
  ["TopMetal1", 1541.68, 850.0],
  ["TopMetal1", 1541.68, 950.0],
  ["TopMetal1", 1541.68, 1050.0],
  ["TopMetal1", 1541.68, 1150.0],
  ["TopMetal1", 1541.68, 1250.0],
  ["TopMetal1", 1617.28, 50.0],
  ["TopMetal1", 1617.28, 150.0],
  ["TopMetal1", 1617.28, 250.0],
  ["TopMetal1", 1617.28, 350.0],
  ["TopMetal1", 1617.28, 450.0],
  ["TopMetal1", 1617.28, 550.0],
  ["TopMetal1", 1617.28, 650.0],
  ["TopMetal1", 1617.28, 750.0],
  ["TopMetal1", 1617.28, 850.0],
  ["TopMetal1", 1617.28, 950.0],
  ["TopMetal1", 1617.28, 1050.0],
  ["TopMetal1", 1617.28, 1150.0],
  ["TopMetal1", 1617.28, 1250.0],
  ["TopMetal1", 1692.88, 50.0],
  ["TopMetal1", 1692.88, 150.0],
  ["TopMetal1", 1692.88, 250.0],
  ["TopMetal1", 1692.88, 350.0],
  ["TopMetal1", 1692.88, 450.0],
  ["TopMetal1", 1692.88, 550.0],
  ["TopMetal1", 1692.88, 650.0],
  ["TopMetal1", 1692.88, 750.0],
  ["TopMetal1", 1692.88, 850.0],
  ["TopMetal1", 1692.88, 950.0],
  ["TopMetal1", 1692.88, 1050.0],
  ["TopMetal1", 1692.88, 1150.0],
  ["TopMetal1", 1692.88, 1250.0],
  ["TopMetal1", 1768.48, 50.0],
  ["TopMetal1", 1768.48, 150.0],
  ["TopMetal1", 1768.48, 250.0],
  ["TopMetal1", 1768.48, 350.0],
  ["TopMetal1", 1768.48, 450.0],
  ["TopMetal1", 1768.48, 550.0],
  ["TopMetal1", 1768.48, 650.0],
  ["TopMetal1", 1768.48, 750.0],
  ["TopMetal1", 1768.48, 850.0],
  ["TopMetal1", 1768.48, 950.0],
  ["TopMetal1", 1768.48, 1050.0],
  ["TopMetal1", 1768.48, 1150.0],
  ["TopMetal1", 1768.48, 1250.0],
  ["TopMetal1", 1844.08, 50.0],
  ["TopMetal1", 1844.08, 150.0],
  ["TopMetal1", 1844.08, 250.0],
  ["TopMetal1", 1844.08, 350.0],
  ["TopMetal1", 1844.08, 450.0],
  ["TopMetal1", 1844.08, 550.0],
  ["TopMetal1", 1844.08, 650.0],
  ["TopMetal1", 1844.08, 750.0],
  ["TopMetal1", 1844.08, 850.0],
  ["TopMetal1", 1844.08, 950.0],
  ["TopMetal1", 1844.08, 1050.0],
  ["TopMetal1", 1844.08, 1150.0],
  ["TopMetal1", 1844.08, 1250.0],
  ["TopMetal1", 1919.68, 50.0],
  ["TopMetal1", 1919.68, 150.0],
  ["TopMetal1", 1919.68, 250.0],
  ["TopMetal1", 1919.68, 350.0],
  ["TopMetal1", 1919.68, 450.0],
  ["TopMetal1", 1919.68, 550.0],
  ["TopMetal1", 1919.68, 650.0],
  ["TopMetal1", 1919.68, 750.0],
  ["TopMetal1", 1919.68, 850.0],
  ["TopMetal1", 1919.68, 950.0],
  ["TopMetal1", 1919.68, 1050.0],
  ["TopMetal1", 1919.68, 1150.0],
  ["TopMetal1", 1919.68, 1250.0],
  ["TopMetal1", 1995.28, 50.0],
  ["TopMetal1", 1995.28, 150.0],
  ["TopMetal1", 1995.28, 250.0],
  ["TopMetal1", 1995.28, 350.0],
  ["TopMetal1", 1995.28, 450.0],
  ["TopMetal1", 1995.28, 550.0],
  ["TopMetal1", 1995.28, 650.0],
  ["TopMetal1", 1995.28, 750.0],
  ["TopMetal1", 1995.28, 850.0],
  ["TopMetal1", 1995.28, 950.0],
  ["TopMetal1", 1995.28, 1050.0],
  ["TopMetal1", 1995.28, 1150.0],
  ["TopMetal1", 1995.28, 1250.0],
]
sources.VSS = [
  ["TopMetal1", 23.68, 100.0],
  ["TopMetal1", 23.68, 200.0],
  ["TopMetal1", 23.68, 300.0],
  ["TopMetal1", 23.68, 400.0],
  ["TopMetal1", 23.68, 500.0],
  ["TopMetal1", 23.68, 600.0],
  ["TopMetal1", 23.68, 700.0],
  ["TopMetal1", 23.68, 800.0],
  ["TopMetal1", 23.68, 900.0],
  ["TopMetal1", 23.68, 1000.0],
  ["TopMetal1", 23.68, 1100.0],
  ["TopMetal1", 23.68, 1200.0],
  ["TopMetal1", 99.28, 100.0],
  ["TopMetal1", 99.28, 200.0],
  ["TopMetal1", 99.28, 300.0],
  ["TopMetal1", 99.28, 400.0],
  ["TopMetal1", 99.28, 500.0],
  ["TopMetal1", 99.28, 600.0],
  ["TopMetal1", 99.28, 700.0],
  ["TopMetal1", 99.28, 800.0],
  ["TopMetal1", 99.28, 900.0],
  ["TopMetal1", 99.28, 1000.0],
  ["TopMetal1", 99.28, 1100.0],
  ["TopMetal1", 99.28, 1200.0],
  ["TopMetal1", 174.88, 100.0],
  ["TopMetal1", 174.88, 200.0],
  ["TopMetal1", 174.88, 300.0],
  ["TopMetal1", 174.88, 400.0],
  ["TopMetal1", 174.88, 500.0],
  ["TopMetal1", 174.88, 600.0],
  ["TopMetal1", 174.88, 700.0],
  ["TopMetal1", 174.88, 800.0],
  ["TopMetal1", 174.88, 900.0],
  ["TopMetal1", 174.88, 1000.0],
  ["TopMetal1", 174.88, 1100.0],
  ["TopMetal1", 174.88, 1200.0],
  ["TopMetal1", 250.48, 100.0],
  ["TopMetal1", 250.48, 200.0],
  ["TopMetal1", 250.48, 300.0],
  ["TopMetal1", 250.48, 400.0],
  ["TopMetal1", 250.48, 500.0],
  ["TopMetal1", 250.48, 600.0],
  ["TopMetal1", 250.48, 700.0],
  ["TopMetal1", 250.48, 800.0],
  ["TopMetal1", 250.48, 900.0],
  ["TopMetal1", 250.48, 1000.0],
  ["TopMetal1", 250.48, 1100.0],
  ["TopMetal1", 250.48, 1200.0],
  ["TopMetal1", 326.08, 100.0],
  ["TopMetal1", 326.08, 200.0],
  ["TopMetal1", 326.08, 300.0],
  ["TopMetal1", 326.08, 400.0],
  ["TopMetal1", 326.08, 500.0],
  ["TopMetal1", 326.08, 600.0],
  ["TopMetal1", 326.08, 700.0],
  ["TopMetal1", 326.08, 800.0],
  ["TopMetal1", 326.08, 900.0],
  ["TopMetal1", 326.08, 1000.0],
  ["TopMetal1", 326.08, 1100.0],
  ["TopMetal1", 326.08, 1200.0],
  ["TopMetal1", 401.68, 100.0],
  ["TopMetal1", 401.68, 200.0],
  ["TopMetal1", 401.68, 300.0],
  ["TopMetal1", 401.68, 400.0],
  ["TopMetal1", 401.68, 500.0],
  ["TopMetal1", 401.68, 600.0],
  ["TopMetal1", 401.68, 700.0],
  ["TopMetal1", 401.68, 800.0],
  ["TopMetal1", 401.68, 900.0],
  ["TopMetal1", 401.68, 1000.0],
  ["TopMetal1", 401.68, 1100.0],
  ["TopMetal1", 401.68, 1200.0],
  ["TopMetal1", 477.28, 100.0],
  ["TopMetal1", 477.28, 200.0],
  ["TopMetal1", 477.28, 300.0],
  ["TopMetal1", 477.28, 400.0],
  ["TopMetal1", 477.28, 500.0],
  ["TopMetal1", 477.28, 600.0],
  ["TopMetal1", 477.28, 700.0],
  ["TopMetal1", 477.28, 800.0],
  ["TopMetal1", 477.28, 900.0],
  ["TopMetal1", 477.28, 1000.0],
  ["TopMetal1", 477.28, 1100.0],
  ["TopMetal1", 477.28, 1200.0],
  ["TopMetal1", 552.88, 100.0],
  ["TopMetal1", 552.88, 200.0],
  ["TopMetal1", 552.88, 300.0],
  ["TopMetal1", 552.88, 400.0],
  ["TopMetal1", 552.88, 500.0],
  ["TopMetal1", 552.88, 600.0],
  ["TopMetal1", 552.88, 700.0],
  ["TopMetal1", 552.88, 800.0],
  ["TopMetal1", 552.88, 900.0],
  ["TopMetal1", 552.88, 1000.0],
  ["TopMetal1", 552.88, 1100.0],
  ["TopMetal1", 552.88, 1200.0],
  ["TopMetal1", 628.48, 100.0],
  ["TopMetal1", 628.48, 200.0],
  ["TopMetal1", 628.48, 300.0],
  ["TopMetal1", 628.48, 400.0],
  ["TopMetal1", 628.48, 500.0],
  ["TopMetal1", 628.48, 600.0],
  ["TopMetal1", 628.48, 700.0],
  ["TopMetal1", 628.48, 800.0],
  ["TopMetal1", 628.48, 900.0],
  ["TopMetal1", 628.48, 1000.0],
  ["TopMetal1", 628.48, 1100.0],
  ["TopMetal1", 628.48, 1200.0],
  ["TopMetal1", 704.08, 100.0],
  ["TopMetal1", 704.08, 200.0],
  ["TopMetal1", 704.08, 300.0],
  ["TopMetal1", 704.08, 400.0],
  ["TopMetal1", 704.08, 500.0],
  ["TopMetal1", 704.08, 600.0],
  ["TopMetal1", 704.08, 700.0],
  ["TopMetal1", 704.08, 800.0],
  ["TopMetal1", 704.08, 900.0],
  ["TopMetal1", 704.08, 1000.0],
  ["TopMetal1", 704.08, 1100.0],
  ["TopMetal1", 704.08, 1200.0],
  ["TopMetal1", 779.68, 100.0],
  ["TopMetal1", 779.68, 200.0],
  ["TopMetal1", 779.68, 300.0],
  ["TopMetal1", 779.68, 400.0],
  ["TopMetal1", 779.68, 500.0],
  ["TopMetal1", 779.68, 600.0],
  ["TopMetal1", 779.68, 700.0],
  ["TopMetal1", 779.68, 800.0],
  ["TopMetal1", 779.68, 900.0],
  ["TopMetal1", 779.68, 1000.0],
  ["TopMetal1", 779.68, 1100.0],
  ["TopMetal1", 779.68, 1200.0],
  ["TopMetal1", 855.28, 100.0],
  ["TopMetal1", 855.28, 200.0],
  ["TopMetal1", 855.28, 300.0],
  ["TopMetal1", 855.28, 400.0],
  ["TopMetal1", 855.28, 500.0],
  ["TopMetal1", 855.28, 600.0],
  ["TopMetal1", 855.28, 700.0],
  ["TopMetal1", 855.28, 800.0],
  ["TopMetal1", 855.28, 900.0],
  ["TopMetal1", 855.28, 1000.0],
  ["TopMetal1", 855.28, 1100.0],
  ["TopMetal1", 855.28, 1200.0],
  ["TopMetal1", 930.88, 100.0],
  ["TopMetal1", 930.88, 200.0],
  ["TopMetal1", 930.88, 300.0],
  ["TopMetal1", 930.88, 400.0],
  ["TopMetal1", 930.88, 500.0],
  ["TopMetal1", 930.88, 600.0],
  ["TopMetal1", 930.88, 700.0],
  ["TopMetal1", 930.88, 800.0],
  ["TopMetal1", 930.88, 900.0],
  ["TopMetal1", 930.88, 1000.0],
  ["TopMetal1", 930.88, 1100.0],
  ["TopMetal1", 930.88, 1200.0],
  ["TopMetal1", 1006.48, 100.0],
  ["TopMetal1", 1006.48, 200.0],
  ["TopMetal1", 1006.48, 300.0],
  ["TopMetal1", 1006.48, 400.0],
  ["TopMetal1", 1006.48, 500.0],
  ["TopMetal1", 1006.48, 600.0],
  ["TopMetal1", 1006.48, 700.0],
  ["TopMetal1", 1006.48, 800.0],
  ["TopMetal1", 1006.48, 900.0],
  ["TopMetal1", 1006.48, 1000.0],
  ["TopMetal1", 1006.48, 1100.0],
  ["TopMetal1", 1006.48, 1200.0],
  ["TopMetal1", 1082.08, 100.0],
  ["TopMetal1", 1082.08, 200.0],
  ["TopMetal1", 1082.08, 300.0],
  ["TopMetal1", 1082.08, 400.0],
  ["TopMetal1", 1082.08, 500.0],
  ["TopMetal1", 1082.08, 600.0],
  ["TopMetal1", 1082.08, 700.0],
  ["TopMetal1", 1082.08, 800.0],
  ["TopMetal1", 1082.08, 900.0],
  ["TopMetal1", 1082.08, 1000.0],
  ["TopMetal1", 1082.08, 1100.0],
  ["TopMetal1", 1082.08, 1200.0],
  ["TopMetal1", 1157.68, 100.0],
  ["TopMetal1", 1157.68, 200.0],
  ["TopMetal1", 1157.68, 300.0],
  ["TopMetal1", 1157.68, 400.0],
  ["TopMetal1", 1157.68, 500.0],
  ["TopMetal1", 1157.68, 600.0],
  ["TopMetal1", 1157.68, 700.0],
  ["TopMetal1", 1157.68, 800.0],
  ["TopMetal1", 1157.68, 900.0],
  ["TopMetal1", 1157.68, 1000.0],
  ["TopMetal1", 1157.68, 1100.0],
  ["TopMetal1", 1157.68, 1200.0],
  ["TopMetal1", 1233.28, 100.0],
  ["TopMetal1", 1233.28, 200.0],
  ["TopMetal1", 1233.28, 300.0],
  ["TopMetal1", 1233.28, 400.0],
  ["TopMetal1", 1233.28, 500.0],
  ["TopMetal1", 1233.28, 600.0],
  ["TopMetal1", 1233.28, 700.0],
  ["TopMetal1", 1233.28, 800.0],
  ["TopMetal1", 1233.28, 900.0],
  ["TopMetal1", 1233.28, 1000.0],
  ["TopMetal1", 1233.28, 1100.0],
  ["TopMetal1", 1233.28, 1200.0],
  ["TopMetal1", 1308.88, 100.0],
  ["TopMetal1", 1308.88, 200.0],
  ["TopMetal1", 1308.88, 300.0],
  ["TopMetal1", 1308.88, 400.0],
  ["TopMetal1", 1308.88, 500.0],
  ["TopMetal1", 1308.88, 600.0],
  ["TopMetal1", 1308.88, 700.0],
  ["TopMetal1", 1308.88, 800.0],
  ["TopMetal1", 1308.88, 900.0],
  ["TopMetal1", 1308.88, 1000.0],
  ["TopMetal1", 1308.88, 1100.0],
  ["TopMetal1", 1308.88, 1200.0],
  ["TopMetal1", 1384.48, 100.0],
  ["TopMetal1", 1384.48, 200.0],
  ["TopMetal1", 1384.48, 300.0],
  ["TopMetal1", 1384.48, 400.0],
  ["TopMetal1", 1384.48, 500.0],
  ["TopMetal1", 1384.48, 600.0],
  ["TopMetal1", 1384.48, 700.0],
  ["TopMetal1", 1384.48, 800.0],
  ["TopMetal1", 1384.48, 900.0],
  ["TopMetal1", 1384.48, 1000.0],
  ["TopMetal1", 1384.48, 1100.0],
  ["TopMetal1", 1384.48, 1200.0],
  ["TopMetal1", 1460.08, 100.0],
  ["TopMetal1", 1460.08, 200.0],
  ["TopMetal1", 1460.08, 300.0],
  ["TopMetal1", 1460.08, 400.0],
  ["TopMetal1", 1460.08, 500.0],
  ["TopMetal1", 1460.08, 600.0],
  ["TopMetal1", 1460.08, 700.0],
  ["TopMetal1", 1460.08, 800.0],
  ["TopMetal1", 1460.08, 900.0],
  ["TopMetal1", 1460.08, 1000.0],
  ["TopMetal1", 1460.08, 1100.0],
  ["TopMetal1", 1460.08, 1200.0],
  ["TopMetal1", 1535.68, 100.0],
  ["TopMetal1", 1535.68, 200.0],
  ["TopMetal1", 1535.68, 300.0],
  ["TopMetal1", 1535.68, 400.0],
  ["TopMetal1", 1535.68, 500.0],
  ["TopMetal1", 1535.68, 600.0],
  ["TopMetal1", 1535.68, 700.0],
  ["TopMetal1", 1535.68, 800.0],
  ["TopMetal1", 1535.68, 900.0],
  ["TopMetal1", 1535.68, 1000.0],
  ["TopMetal1", 1535.68, 1100.0],
  ["TopMetal1", 1535.68, 1200.0],
  ["TopMetal1", 1611.28, 100.0],
  ["TopMetal1", 1611.28, 200.0],
  ["TopMetal1", 1611.28, 300.0],
  ["TopMetal1", 1611.28, 400.0],
  ["TopMetal1", 1611.28, 500.0],
  ["TopMetal1", 1611.28, 600.0],
  ["TopMetal1", 1611.28, 700.0],
  ["TopMetal1", 1611.28, 800.0],
  ["TopMetal1", 1611.28, 900.0],
  ["TopMetal1", 1611.28, 1000.0],
  ["TopMetal1", 1611.28, 1100.0],
  ["TopMetal1", 1611.28, 1200.0],
  ["TopMetal1", 1686.88, 100.0],
  ["TopMetal1", 1686.88, 200.0],
  ["TopMetal1", 1686.88, 300.0],
  ["TopMetal1", 1686.88, 400.0],
  ["TopMetal1", 1686.88, 500.0],
  ["TopMetal1", 1686.88, 600.0],
  ["TopMetal1", 1686.88, 700.0],
  ["TopMetal1", 1686.88, 800.0],
  ["TopMetal1", 1686.88, 900.0],
  ["TopMetal1", 1686.88, 1000.0],
  ["TopMetal1", 1686.88, 1100.0],
  ["TopMetal1", 1686.88, 1200.0],
  ["TopMetal1", 1762.48, 100.0],
  ["TopMetal1", 1762.48, 200.0],
  ["TopMetal1", 1762.48, 300.0],
  ["TopMetal1", 1762.48, 400.0],
  ["TopMetal1", 1762.48, 500.0],
  ["TopMetal1", 1762.48, 600.0],
  ["TopMetal1", 1762.48, 700.0],
  ["TopMetal1", 1762.48, 800.0],
  ["TopMetal1", 1762.48, 900.0],
  ["TopMetal1", 1762.48, 1000.0],
  ["TopMetal1", 1762.48, 1100.0],
  ["TopMetal1", 1762.48, 1200.0],
  ["TopMetal1", 1838.08, 100.0],
  ["TopMetal1", 1838.08, 200.0],
  ["TopMetal1", 1838.08, 300.0],
  ["TopMetal1", 1838.08, 400.0],
  ["TopMetal1", 1838.08, 500.0],
  ["TopMetal1", 1838.08, 600.0],
  ["TopMetal1", 1838.08, 700.0],
  ["TopMetal1", 1838.08, 800.0],
  ["TopMetal1", 1838.08, 900.0],
  ["TopMetal1", 1838.08, 1000.0],
  ["TopMetal1", 1838.08, 1100.0],
  ["TopMetal1", 1838.08, 1200.0],
  ["TopMetal1", 1913.68, 100.0],
  ["TopMetal1", 1913.68, 200.0],
  ["TopMetal1", 1913.68, 300.0],
  ["TopMetal1", 1913.68, 400.0],
  ["TopMetal1", 1913.68, 500.0],
  ["TopMetal1", 1913.68, 600.0],
  ["TopMetal1", 1913.68, 700.0],
  ["TopMetal1", 1913.68, 800.0],
  ["TopMetal1", 1913.68, 900.0],
  ["TopMetal1", 1913.68, 1000.0],
  ["TopMetal1", 1913.68, 1100.0],
  ["TopMetal1", 1913.68, 1200.0],
  ["TopMetal1", 1989.28, 100.0],
  ["TopMetal1", 1989.28, 200.0],
  ["TopMetal1", 1989.28, 300.0],
  ["TopMetal1", 1989.28, 400.0],
  ["TopMetal1", 1989.28, 500.0],
  ["TopMetal1", 1989.28, 600.0],
  ["TopMetal1", 1989.28, 700.0],
  ["TopMetal1", 1989.28, 800.0],
  ["TopMetal1", 1989.28, 900.0],
  ["TopMetal1", 1989.28, 1000.0],
  ["TopMetal1", 1989.28, 1100.0],
  ["TopMetal1", 1989.28, 1200.0],
]
