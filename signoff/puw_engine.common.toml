# Checks and exceptions of puw_engine that every level of it shares

# Memories: the kit's views with behavioural models of our own, since the kit's
# register-file models have other ports and the weight macro ships none
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Scan ports outside scan shift
# The specification budgets scan_* in scan_shift only. In the other modes the
# ports still reach flip-flops, so they get 40% of the core period each way.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.399]
output_ns = [0.0, 0.399]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and stitched into sixteen chains after global placement"

[power]
workload = "test=virus"

# Stream word fields that the engine does not use
[[allow]]
what = "unread_input"
names = [
  "ch_data[37]", "ch_data[38]", "ch_data[39]", "ch_data[40]", "ch_data[41]", "ch_data[42]",
  "ch_data[43]", "ch_data[44]", "ch_data[45]", "ch_data[46]", "ch_data[47]", "ch_data[48]",
  "ch_data[49]", "ch_data[50]", "ch_data[51]", "ch_data[52]", "ch_data[53]", "ch_data[54]",
  "ch_data[55]", "ch_data[56]", "ch_data[57]"
]
reason = "the particle identifier and the reserved bits of a charged word are ignored, as the interface's input word table says"

[[allow]]
what = "unread_input"
names = [
  "nu_data[0]", "nu_data[1]", "nu_data[2]", "nu_data[3]", "nu_data[4]", "nu_data[5]", "nu_data[6]",
  "nu_data[7]", "nu_data[8]", "nu_data[9]", "nu_data[10]", "nu_data[11]", "nu_data[12]",
  "nu_data[13]", "nu_data[37]", "nu_data[38]", "nu_data[39]", "nu_data[40]", "nu_data[41]",
  "nu_data[42]", "nu_data[43]", "nu_data[44]", "nu_data[45]", "nu_data[46]", "nu_data[47]",
  "nu_data[48]", "nu_data[49]", "nu_data[50]", "nu_data[51]", "nu_data[52]", "nu_data[53]",
  "nu_data[54]", "nu_data[55]", "nu_data[56]", "nu_data[57]"
]
reason = "a neutral's pT, particle identifier and reserved bits are not features of the network and are ignored"

# Clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.core_ack", "u_reg_file.core_flush_done", "u_reg_port.port_flush", "u_reg_port.port_request"]
reason = "the 4-phase request and acknowledge levels and the reset flush handshake each pass a two-stage puw_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_meta"]
modes = ["func", "mbist"]
reason = "the core reset pin reaches only its own two-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.core_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "read data is held while the core's acknowledge is high and is captured when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.port_write", "u_reg_port.port_wdata", "u_reg_port.port_address"]
reason = "the request fields are held while the request is high and are captured when the synchronized request rises"
