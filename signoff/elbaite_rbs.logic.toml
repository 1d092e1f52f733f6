# clk_cfg is exactly two clk_rx periods with its rising edges on clk_rx rising
# edges, and the functional constraints time the two clocks together
related_clocks = [["clk_cfg", "clk_rx"]]

# constant outputs
[[allow]]
what = "constant_output"
names = ["csr_bresp", "csr_rresp"]
reason = "every register access responds OKAY, unmapped addresses included (interface specification, Configuration)"

[[allow]]
what = "constant_output"
names = [
  "pw_hdr[68]", "pw_hdr[69]", "pw_hdr[70]", "pw_hdr[71]", "pw_hdr[72]", "pw_hdr[73]",
  "pw_hdr[74]", "pw_hdr[75]", "pw_hdr[76]", "pw_hdr[77]", "pw_hdr[78]", "pw_hdr[79]",
  "pw_hdr[80]", "pw_hdr[81]", "pw_hdr[82]", "pw_hdr[83]", "pw_hdr[84]", "pw_hdr[85]",
  "pw_hdr[86]", "pw_hdr[87]", "pw_hdr[88]", "pw_hdr[89]", "pw_hdr[90]", "pw_hdr[91]",
  "pw_hdr[92]", "pw_hdr[93]", "pw_hdr[94]", "pw_hdr[95]", "pw_hdr[96]", "pw_hdr[97]",
  "pw_hdr[98]", "pw_hdr[99]", "pw_hdr[100]", "pw_hdr[101]", "pw_hdr[102]", "pw_hdr[103]",
  "pw_hdr[104]", "pw_hdr[105]", "pw_hdr[106]", "pw_hdr[107]", "pw_hdr[108]", "pw_hdr[109]",
  "pw_hdr[110]", "pw_hdr[111]", "pw_hdr[112]", "pw_hdr[113]", "pw_hdr[114]", "pw_hdr[115]",
  "pw_hdr[116]", "pw_hdr[117]", "pw_hdr[118]", "pw_hdr[119]", "pw_hdr[120]", "pw_hdr[121]",
  "pw_hdr[122]", "pw_hdr[123]", "pw_hdr[124]", "pw_hdr[125]", "pw_hdr[126]", "pw_hdr[127]"
]
reason = "header bits 127:68 are reserved and zero (interface specification, write header format)"

# unread inputs
[[allow]]
what = "unread_input"
names = ["rx_seg_tlen"]
reason = "the packet length comes with the MAC's segment bus, and the block counts the bytes it writes itself"

[[allow]]
what = "unread_input"
names = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "address bits 1:0 are ignored (interface specification, Configuration)"

[[allow]]
what = "unread_input"
names = [
  "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]",
  "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]",
  "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"
]
reason = "no register has a writable bit above bit 15 (interface specification, Registers), so the upper half of the write data is not stored"

[[allow]]
what = "unread_input"
names = ["csr_wstrb[2]", "csr_wstrb[3]"]
reason = "strobes of bytes 2 and 3, which hold no writable register bit (interface specification, Registers)"

[[allow]]
what = "unread_input"
names = [
  "rx_desc_tdata[0]", "rx_desc_tdata[1]", "rx_desc_tdata[2]", "rx_desc_tdata[3]", "rx_desc_tdata[4]", "rx_desc_tdata[5]"
]
reason = "buffer address bits 5:0 are ignored, since buffers are 64-byte aligned (interface specification, descriptor format)"

[[allow]]
what = "unread_input"
names = [
  "rx_desc_tdata[48]", "rx_desc_tdata[49]", "rx_desc_tdata[50]", "rx_desc_tdata[51]", "rx_desc_tdata[52]", "rx_desc_tdata[53]"
]
reason = "buffer length bits 5:0 are ignored, since lengths are multiples of 64 bytes (interface specification, descriptor format)"

[[allow]]
what = "unread_input"
names = ["rx_desc_tdata[62]"]
reason = "length bit 14 is set only for a 16,384-byte buffer, whose bits 13:6 are then zero. The cache keeps the index of the last 64-byte block, bits 13:6 less one, which wraps to 255 for that length without bit 14"

[[allow]]
what = "unread_input"
names = [
  "rx_desc_tdata[82]", "rx_desc_tdata[83]", "rx_desc_tdata[84]", "rx_desc_tdata[85]", "rx_desc_tdata[86]", "rx_desc_tdata[87]",
  "rx_desc_tdata[88]", "rx_desc_tdata[89]", "rx_desc_tdata[90]", "rx_desc_tdata[91]", "rx_desc_tdata[92]", "rx_desc_tdata[93]",
  "rx_desc_tdata[94]", "rx_desc_tdata[95]", "rx_desc_tdata[96]", "rx_desc_tdata[97]", "rx_desc_tdata[98]", "rx_desc_tdata[99]",
  "rx_desc_tdata[100]", "rx_desc_tdata[101]", "rx_desc_tdata[102]", "rx_desc_tdata[103]", "rx_desc_tdata[104]", "rx_desc_tdata[105]",
  "rx_desc_tdata[106]", "rx_desc_tdata[107]", "rx_desc_tdata[108]", "rx_desc_tdata[109]", "rx_desc_tdata[110]", "rx_desc_tdata[111]",
  "rx_desc_tdata[112]", "rx_desc_tdata[113]", "rx_desc_tdata[114]", "rx_desc_tdata[115]", "rx_desc_tdata[116]", "rx_desc_tdata[117]",
  "rx_desc_tdata[118]", "rx_desc_tdata[119]", "rx_desc_tdata[120]", "rx_desc_tdata[121]", "rx_desc_tdata[122]", "rx_desc_tdata[123]",
  "rx_desc_tdata[124]", "rx_desc_tdata[125]", "rx_desc_tdata[126]", "rx_desc_tdata[127]"
]
reason = "reserved descriptor bits 127:82 are ignored (interface specification, descriptor format)"

# reset pins
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_rx_n"]
to = ["u_rx_reset.stage"]
reason = "the pin clears both stages of the clk_rx reset synchronizer at once and is released through them, and the domain resets synchronously from the second stage"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_pcie_n"]
to = ["u_pcie_reset.stage"]
reason = "the pin clears both stages of the clk_pcie reset synchronizer at once and is released through them, and the domain resets synchronously from the second stage"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_cfg_n"]
to = ["u_cfg_reset.stage"]
reason = "the pin clears both stages of the clk_cfg reset synchronizer at once and is released through them, and the domain resets synchronously from the second stage"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_rx_n", "rst_pcie_n", "rst_cfg_n"]
reason = "in the test modes each reset synchronizer passes its pin straight to its domain, so that the tester controls the reset. The tester sets the reset pins before a pattern and holds them through shift and capture, so no register sees them change near a clock edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_reset.stage"]
reason = "reset state of clk_cfg into the event counters, a level that lasts at least four clk_cfg cycles and only lets a count restart while the source domain is in reset too"

# test
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "scan chain ends. The tester samples scan_out only while shifting on scan_clk, so in the functional and capture modes nothing samples the port"

[[crossing]]
scheme = "static"
from = ["test_two_pulses"]
reason = "static pulse-count select of the clock controllers, set before a capture and held through it"

# pointers and counts
[[crossing]]
scheme = "synchroniser"
from = ["u_pcie_path.g_queue[*].u_queue.wr_gray", "u_pcie_path.g_queue[*].u_queue.rd_gray"]
reason = "Gray write and read pointers of the command queues, one bit changes per cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_pcie_path.u_epoch_fifo.wr_gray", "u_pcie_path.u_epoch_fifo.rd_gray"]
reason = "Gray write and read pointers of the epoch FIFO, one bit changes per cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_pcie_path.u_record_fifo.wr_gray", "u_pcie_path.u_record_fifo.rd_gray"]
reason = "Gray write and read pointers of the record FIFO, one bit changes per cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_pcie_path.u_staging.tail_gray"]
reason = "Gray tail of the staging ring, which moves at most one line per clk_pcie cycle, so one bit changes per cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_pcie_path.u_orderer.epochs_released_gray", "u_pcie_path.u_orderer.records_released_gray"]
reason = "Gray counts of released epochs and record slots, each of which moves by at most one per clk_pcie cycle"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_rx_path.u_packets.gray", "u_rx_path.u_truncated.gray", "u_rx_path.u_dropped.gray",
  "u_pcie_path.u_orderer.u_flush_errors.gray", "u_pcie_path.u_orderer.u_flush_timeouts.gray",
  "u_pcie_path.u_orderer.u_unexpected.gray", "u_pcie_path.u_orderer.u_records.gray"
]
reason = "6-bit Gray event counts, at most one event per source cycle, so one bit changes per cycle. A count restarts only while clk_cfg is in reset as well"

# flags and handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_link_leader.leader_up", "u_link_follower.follower_up"]
reason = "levels of the link reset handshake, each held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.rx_update_req", "u_config.pcie_update_req", "u_rx_config.update_ack", "u_rx_config.load_req", "u_pcie_config.update_ack", "u_pcie_config.load_req"]
reason = "levels of the four-phase configuration update handshake, each held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["rx_accepting", "u_link_follower.link_up"]
reason = "status levels for the STATUS register, each straight from a flip-flop of its domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_clock.capture_trigger", "u_pcie_clock.capture_trigger"]
reason = "capture trigger of a clock controller, scan_en seen low on scan_clk, a level that stays until the next shift"

# held data
[[crossing]]
scheme = "qualified"
from = ["u_config.rx_values"]
to = ["u_rx_config.values"]
gated_by = ["u_rx_config.u_request_sync"]
reason = "held data: the configuration values are stable while update_req is high, and the copy loads only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.pcie_values"]
to = ["u_pcie_config.values"]
gated_by = ["u_pcie_config.u_request_sync"]
reason = "held data: the configuration values are stable while update_req is high, and the copy loads only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_pcie_path.u_epoch_fifo.storage"]
gated_by = ["u_pcie_path.u_epoch_fifo.u_wr_gray_sync"]
reason = "FIFO words: a word is read only after the write pointer that passed it has come through the synchronizer, and it is not written again until the read pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["u_pcie_path.u_record_fifo.storage"]
gated_by = ["u_pcie_path.u_record_fifo.u_wr_gray_sync"]
reason = "FIFO words: a word is read only after the write pointer that passed it has come through the synchronizer, and it is not written again until the read pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["u_pcie_path.u_staging.g_info[*].value"]
gated_by = ["u_pcie_path.g_queue[*].u_queue.u_wr_gray_sync"]
reason = "queue and last bit of a write, kept at its first staging line. They are written at the clk_rx edge that moves the command queue's write pointer past the write's command, read only for a command that the synchronized pointer shows, and not written again until the write has released the line"
