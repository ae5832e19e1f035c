# release 1.5 in the spare cells' kinds: KIND NAME PIN=SIGNAL..
# new:NET is a net of the synthesized netlist of release 1.5's RTL, reg:NAME a
# register's output, port:NAME an input, old:D(NAME) the net ahead of a
# register's D pin in release 1.4, tie:0 and tie:1 the spare group's own tie
# cells; ~ takes the complement. A cell's output is its name. register= names
# the new register that a flop holds, drive= the register whose D input the
# output replaces, clock= and reset= a register whose clock and reset the flop
# takes, beside= the greatest distance (um) from a tapped net, near= a cell
# whose group the cell joins where it has a free spare.

# each lane's two top sum bits, straight from the adder's last gates, into a
# clip flop through spare gates beside them
inv lane0_low A=~new:_00989_ beside=250
nand lane0_clip_d A=new:_00970_ B=lane0_low beside=250
flop lane0_clip D=lane0_clip_d register=u_lane0.clip clock=u_lane0.out_code[0] reset=u_lane0.out_code[0] near=lane0_clip_d
inv lane1_low A=~new:_01123_ beside=250
nand lane1_clip_d A=new:_01108_ B=lane1_low beside=250
flop lane1_clip D=lane1_clip_d register=u_lane1.clip clock=u_lane1.out_code[0] reset=u_lane1.out_code[0] near=lane1_clip_d
inv lane2_low A=~new:_01245_ beside=250
nand lane2_clip_d A=new:_01242_ B=lane2_low beside=250
flop lane2_clip D=lane2_clip_d register=u_lane2.clip clock=u_lane2.out_code[0] reset=u_lane2.out_code[0] near=lane2_clip_d
inv lane3_low A=~new:_01401_ beside=250
nand lane3_clip_d A=new:_01382_ B=lane3_low beside=250
flop lane3_clip D=lane3_clip_d register=u_lane3.clip clock=u_lane3.out_code[0] reset=u_lane3.out_code[0] near=lane3_clip_d

# lanes 0 and 2 sit side by side, as do lanes 1 and 3
nor lanes02_clear A=lane0_clip B=lane2_clip near=lane0_clip
nor lanes13_clear A=lane1_clip B=lane3_clip near=lane1_clip
nand lanes_clipped A=lanes02_clear B=lanes13_clear near=lanes02_clear
nand clip_valid_n A=lanes_clipped B=reg:u_dac_output.valid_delay[4]

# the sticky flag, which a reply load clears
nand clipped_kept_n A=clipped B=~new:_09473_
nand clipped_d A=clipped_kept_n B=clip_valid_n near=clipped_kept_n
flop clipped D=clipped_d register=u_control.clipped clock=u_control.reply[101] reset=u_control.reply[101] near=clipped_d

# the reply bundle's top bit
mux reply_top_d S=new:_09473_ A0=reply_top A1=clipped
flop reply_top D=reply_top_d register=u_control.reply[102] clock=u_control.reply[101] reset=u_control.reply[101] near=reply_top_d

# the ring's shadow and reply registers
mux shadow_top_d S=new:_08815_ A0=shadow_top A1=reply_top
flop shadow_top D=shadow_top_d register=u_ring.reply_shadow[102] clock=u_ring.reply_shadow[101] reset=u_ring.reply_shadow[101] near=shadow_top_d
mux reply_next_top S=new:_08440_ A0=reply_q_top A1=shadow_top
flop reply_q_top D=reply_next_top register=u_ring.reply_q[102] clock=u_ring.reply_q[101] reset=u_ring.reply_q[101] near=reply_next_top

# CORE_STATUS bit 12 into the frame on an update
nand status_read_n A=new:_07652_ B=reply_next_top
nor status_read A=status_read_n B=port:ring_shift near=status_read_n
aoi shift_d_n A1=status_read A2=port:ring_update B1=old:D(u_ring.shift_reg[12])
inv shift_d A=shift_d_n drive=u_ring.shift_reg[12] near=shift_d_n
