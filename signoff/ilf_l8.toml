include = "signoff/ilf_l8.limits.toml"
design = "designs/ilf_l8.json"
patience = 3

[files]
synth = "build/ilf_l8/synth.v"
def = "build/ilf_l8/final.def"
gds = "build/ilf_l8/final.gds"

# The ECO on the routed layout adds and sizes cells only, inside the outline and pins
# that were fixed at the floorplan.
[frozen]
start = "build/ilf_l8/routed.def"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "the ECO stage repairs hold and slew on the routed database"

[[mode]]
name = "func"
sdc = ["constraints/ilf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilf.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# CLOCK CROSSINGS
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "hresetn"]
reason = "in scan test test_mode bypasses both reset synchronizers and the tester holds the resets still while it shifts and captures; shift mode leaves scan_en free, so the pins' direct paths to the flops are searched"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.release_q"]
reason = "the core pin reset is asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hclk_reset_sync.release_q"]
reason = "the AHB pin reset is asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_ahb_regs.core_pin_alive_q", "u_hclk_reset_sync.release_q[1]"]
reason = "each domain's reset state reaches the other through a sync_2ff, which clears that side's half of every handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.core_alive_q", "u_ahb_regs.u_soft_reset_cdc.acknowledge_q", "u_ahb_regs.u_soft_reset_cdc.request_q",
        "u_ahb_regs.u_start_cdc.acknowledge_q", "u_ahb_regs.u_ctrl_cdc.acknowledge_q", "u_ahb_regs.u_status_cdc.request_q",
        "u_ahb_regs.u_status_cdc.acknowledge_q"]
reason = "handshake request and acknowledge toggles and the core reset state, each into a sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_start_cdc.request_q", "u_ahb_regs.u_ctrl_cdc.request_q"]
gated_by = ["u_ahb_regs.core_reset_q"]
reason = "handshake request toggles into a sync_2ff in the core domain, whose reset also follows SOFT_RESET through core_reset_q"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_start_cdc.held_data_q", "u_ahb_regs.u_start_cdc.held_valid_q",
        "u_ahb_regs.u_ctrl_cdc.held_data_q", "u_ahb_regs.u_ctrl_cdc.held_valid_q",
        "u_ahb_regs.u_status_cdc.held_data_q", "u_ahb_regs.u_status_cdc.held_valid_q",
        "u_ahb_regs.u_soft_reset_cdc.held_data_q", "u_ahb_regs.u_soft_reset_cdc.held_valid_q"]
reason = "the held word and its valid flag stay still from the request toggle until the acknowledge returns, and are taken when the synchronized request differs from the acknowledge"

# FIXED PORTS
[[allow]]
what = "constant_output"
names = ["hrdata[16]", "hrdata[17]", "hrdata[20]", "hrdata[21]", "hrdata[23]", "hrdata[25]", "hrdata[26]",
         "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "bits that are 0 in the ID value and unused in every other register, which read 0 (interface, register map)"

[[allow]]
what = "constant_output"
names = ["m_axis_tkeep", "m_axis_tdata[240]", "m_axis_tdata[241]", "m_axis_tdata[242]", "m_axis_tdata[243]",
         "m_axis_tdata[244]", "m_axis_tdata[245]", "m_axis_tdata[246]", "m_axis_tdata[247]", "m_axis_tdata[248]",
         "m_axis_tdata[249]", "m_axis_tdata[250]", "m_axis_tdata[251]", "m_axis_tdata[252]", "m_axis_tdata[253]",
         "m_axis_tdata[254]", "m_axis_tdata[255]", "m_axis_tuser[22]", "m_axis_tuser[23]"]
reason = "the stream's keep is fixed and its top data and user bits are zero (interface, output stream)"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only htrans[1] tells an idle or busy cycle from a transfer"

[[allow]]
what = "unread_input"
names = ["hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]",
         "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]",
         "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable field reaches above bit 12, and unused bits ignore writes (interface, register map)"

[[allow]]
what = "unread_input"
names = ["row*_data[261]", "row*_data[262]", "row*_data[263]", "row*_data[264]", "row*_data[265]", "row*_data[266]",
         "row*_data[267]", "row*_data[268]", "row*_data[269]", "row*_data[270]", "row*_data[271]"]
reason = "bits 271:261 of a block beat are reserved (interface, block beat), and the header's reserved bits share them"
