include = "signoff/cfc_b.limits.toml"
design = "design.json"

[vars]
eco = "build/cfc_b"

[files]
synth = "build/cfc/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# The ECO starts from the routed base and may only add buffers and resize
# cells, so the ports, the logic, the clock tree and the pins stay as they
# were.
[frozen]
start = "build/cfc/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# at most 3% of the placed instances added or moved
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_moved) / placed_cells"
max = 3

# The ECO routes the nets that its repair touched, both halves of each net
# that its split stage buffered, and the held nets whose wires stood in a
# marker of an earlier route pass, all listed in build/cfc_b/5_2_route.routed
# (401 and 23 on run 11's stepping B); every other net keeps the base's wires.
[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"
max = 424

[[mode]]
name = "func"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_b.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after floorplanning"

[[crossing]]
scheme = "reset"
from = ["rst_nest_n", "rst_fab_n"]
reason = "resets are asserted asynchronously and released through their own domain's synchronizer"

[[allow]]
what = "constant_output"
names = [
  "sq_data[88]", "sq_data[89]", "sq_data[90]", "sq_data[91]", "sq_data[92]", "sq_data[93]", "sq_data[94]", "sq_data[95]",
  "sq_data[96]", "sq_data[97]", "sq_data[98]", "sq_data[99]", "sq_data[100]", "sq_data[101]", "sq_data[102]", "sq_data[103]",
  "sq_data[104]", "sq_data[105]", "sq_data[106]", "sq_data[107]", "sq_data[108]", "sq_data[109]", "sq_data[110]", "sq_data[111]",
  "sq_data[112]", "sq_data[113]", "sq_data[114]", "sq_data[115]", "sq_data[116]", "sq_data[117]", "sq_data[118]", "sq_data[119]",
  "sq_data[120]", "sq_data[121]", "sq_data[122]", "sq_data[123]", "sq_data[124]", "sq_data[125]", "sq_data[126]", "sq_data[127]",
  "sq_par[11]", "sq_par[12]", "sq_par[13]", "sq_par[14]", "sq_par[15]",
]
reason = "record bits 127:88 are zero by the record format, so their byte parities are 0 too"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "no register has a field above bit 27, and bits with no field read as 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ is served as NONSEQ and BUSY as IDLE, so only bit 1 of the transfer type decides"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable field above bit 24"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_reg", "u_ahb.acknowledge_reg", "u_ahb.nest_alive_reg"]
reason = "four-phase request and acknowledge of the AHB crossing, and the nest side's end of reset, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.hold_index[*]_reg", "u_ahb.hold_write_reg", "u_ahb.hold_wdata[*]_reg"]
reason = "held by the fabric side from before the request rises until the acknowledge is seen, and taken by the nest side only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.answer_error_reg", "u_ahb.answer_rdata[*]_reg"]
reason = "written by the nest side before it raises the acknowledge and held until the request falls, and read by the fabric side only on the synchronized acknowledge"
