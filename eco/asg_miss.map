# ECO 2: each gate of the change and the spare cell that becomes it
# set PORT TILE PIN SPARE: the OR of the flag's old next state and the tile's miss event
set 0 u_tile0 ev_asg_miss0 spare_c46_or2
set 1 u_tile0 ev_asg_miss1 spare_c48_or2
set 2 u_tile1 ev_asg_miss1 spare_c35_or2
set 3 u_tile1 ev_asg_miss0 spare_c33_or2
set 4 u_tile2 ev_asg_miss0 spare_c49_or2
set 5 u_tile2 ev_asg_miss1 spare_c52_or2
set 6 u_tile3 ev_asg_miss1 spare_c29_or2
set 7 u_tile3 ev_asg_miss0 spare_c28_or2
# revision BIT TIE: the read path's bit is driven by this revision tie cell
revision 0 u_apb_regs.gen_revision[1].gen_low.u_tie
revision 1 u_apb_regs.gen_revision[0].gen_high.u_tie
