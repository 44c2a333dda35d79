# release 1.4 in gates: the watermark limits on the top's drive of cfg_wm_* and the new ID, on the two
# read-data bits that change. A signal is qn:REGISTER (its QN output, the inverted value), q:REGISTER
# (the inverter on QN), gate:NAME, or old:REGISTER/PIN (the net on that pin today)

# watermark limits. With s the value's bit 5, bits 4 to 2 of the applied value are each bit or s; the
# low bits are forced by the higher ones:
#   min(x, 29): bit 1 = x1 ~x5 ~(x4 x3 x2), bit 0 = x0 | x5 | x4 x3 x2 x1
#   min(y, 28): bits 1 and 0 = y ~y5 ~(y4 y3 y2)
# Bits 1 and 0 drive the longest trees, so their gates come first and end on an x2 cell two levels from
# the registers; the one-gate bits 4 to 2 take what is left. The order decides which spare each gate
# gets: with the low watermark's bit 0 first it drove from an AO22 and met setup by 54.0 ps, and in
# this order it drives from the OA21 beside its inputs and meets it by 76.5 ps
set metal_gates {
  {high_32 nand2 {q:u_regs.cfg_wm_high[3] q:u_regs.cfg_wm_high[2]}}
  {high_1_only nor2 {qn:u_regs.cfg_wm_high[1] q:u_regs.cfg_wm_high[5]}}
  {high_1 shared_and_or {gate:high_1_only qn:u_regs.cfg_wm_high[4] gate:high_1_only gate:high_32}}
  {high_21 nor2 {qn:u_regs.cfg_wm_high[2] qn:u_regs.cfg_wm_high[1]}}
  {high_05 nand2 {qn:u_regs.cfg_wm_high[0] qn:u_regs.cfg_wm_high[5]}}
  {high_0 and3_or {q:u_regs.cfg_wm_high[4] q:u_regs.cfg_wm_high[3] gate:high_21 gate:high_05}}
  {low_32 nand2 {q:u_regs.cfg_wm_low[3] q:u_regs.cfg_wm_low[2]}}
  {low_1_only nor2 {qn:u_regs.cfg_wm_low[1] q:u_regs.cfg_wm_low[5]}}
  {low_1 shared_and_or {gate:low_1_only qn:u_regs.cfg_wm_low[4] gate:low_1_only gate:low_32}}
  {low_0_only nor2 {qn:u_regs.cfg_wm_low[0] q:u_regs.cfg_wm_low[5]}}
  {low_0 shared_and_or {gate:low_0_only qn:u_regs.cfg_wm_low[4] gate:low_0_only gate:low_32}}
  {high_4 nand2 {qn:u_regs.cfg_wm_high[4] qn:u_regs.cfg_wm_high[5]}}
  {high_3 nand2 {qn:u_regs.cfg_wm_high[3] qn:u_regs.cfg_wm_high[5]}}
  {high_2 nand2 {qn:u_regs.cfg_wm_high[2] qn:u_regs.cfg_wm_high[5]}}
  {low_4 nand2 {qn:u_regs.cfg_wm_low[4] qn:u_regs.cfg_wm_low[5]}}
  {low_3 nand2 {qn:u_regs.cfg_wm_low[3] qn:u_regs.cfg_wm_low[5]}}
  {low_2 or2 {q:u_regs.cfg_wm_low[2] q:u_regs.cfg_wm_low[5]}}
  {high_5 low {}}
  {low_5 low {}}
}

# ID read: select is high when read_address is 0, which clears read-data bit 0 and sets bit 1. The
# read data also clear in the register block's reset, which bit 1 must keep, so its select is and-ed
# with the synchronized reset, which only a buffer tree carries, so a spare inverter gives it
lappend metal_gates \
  {address_32 nand2 {qn:u_regs.read_address[3] qn:u_regs.read_address[2]}} \
  {address_54 nand2 {qn:u_regs.read_address[5] qn:u_regs.read_address[4]}} \
  {address_76 nand2 {qn:u_regs.read_address[7] qn:u_regs.read_address[6]}} \
  {address_98 nand2 {qn:u_regs.read_address[9] qn:u_regs.read_address[8]}} \
  {address_1110 nand2 {qn:u_regs.read_address[11] qn:u_regs.read_address[10]}} \
  {address_low_zero nor2 {gate:address_32 gate:address_54}} \
  {address_mid_zero nor2 {gate:address_76 gate:address_98}} \
  {address_other nand2 {gate:address_low_zero gate:address_mid_zero}} \
  {id_select nor2 {gate:address_other gate:address_1110}} \
  {id_0 oa21 {gate:address_other gate:address_1110 old:u_regs.axi_rdata[0]/D}} \
  {out_of_reset inv {qn:u_cfg_reset_sync.q}} \
  {id_1 and_or {gate:id_select gate:out_of_reset old:u_regs.axi_rdata[1]/D old:u_regs.axi_rdata[1]/D}}

# each new signal takes over the buffers that carry the old one to these pins, given as an instance
# pattern and a pin, or as a register and a pin
set metal_drives {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend metal_drives [list high_$bit pin u_channel* "cfg_wm_high\[$bit\]"]
  lappend metal_drives [list low_$bit pin u_channel* "cfg_wm_low\[$bit\]"]
}
lappend metal_drives {id_0 register {u_regs.axi_rdata[0]} D} {id_1 register {u_regs.axi_rdata[1]} D}
