# Registers of release 1.0 that become the floor stage of release 1.1, with
# their loads: the bin, its tag and real flag, and the gain leave stage 11 for
# the floor stage, and the last valid moves one stage on. Synthesis builds the
# registers that take their old names, ahead of them.
u_gain.real_bin[11]$_DFF_P_ u_gain.floor_real$_DFF_P_
u_gain.tag[10]$_DFF_P_ u_gain.floor_tag$_DFF_P_
u_gain.valid[13]$_DFF_P_ u_gain.valid[14]$_DFF_P_
u_gain.re[150]$_DFF_P_ u_gain.floor_re[0]$_DFF_P_
u_gain.re[151]$_DFF_P_ u_gain.floor_re[1]$_DFF_P_
u_gain.re[152]$_DFF_P_ u_gain.floor_re[2]$_DFF_P_
u_gain.re[153]$_DFF_P_ u_gain.floor_re[3]$_DFF_P_
u_gain.re[154]$_DFF_P_ u_gain.floor_re[4]$_DFF_P_
u_gain.re[155]$_DFF_P_ u_gain.floor_re[5]$_DFF_P_
u_gain.re[156]$_DFF_P_ u_gain.floor_re[6]$_DFF_P_
u_gain.re[157]$_DFF_P_ u_gain.floor_re[7]$_DFF_P_
u_gain.re[158]$_DFF_P_ u_gain.floor_re[8]$_DFF_P_
u_gain.re[159]$_DFF_P_ u_gain.floor_re[9]$_DFF_P_
u_gain.re[160]$_DFF_P_ u_gain.floor_re[10]$_DFF_P_
u_gain.re[161]$_DFF_P_ u_gain.floor_re[11]$_DFF_P_
u_gain.re[162]$_DFF_P_ u_gain.floor_re[12]$_DFF_P_
u_gain.re[163]$_DFF_P_ u_gain.floor_re[13]$_DFF_P_
u_gain.re[164]$_DFF_P_ u_gain.floor_re[14]$_DFF_P_
u_gain.im[150]$_DFF_P_ u_gain.floor_im[0]$_DFF_P_
u_gain.im[151]$_DFF_P_ u_gain.floor_im[1]$_DFF_P_
u_gain.im[152]$_DFF_P_ u_gain.floor_im[2]$_DFF_P_
u_gain.im[153]$_DFF_P_ u_gain.floor_im[3]$_DFF_P_
u_gain.im[154]$_DFF_P_ u_gain.floor_im[4]$_DFF_P_
u_gain.im[155]$_DFF_P_ u_gain.floor_im[5]$_DFF_P_
u_gain.im[156]$_DFF_P_ u_gain.floor_im[6]$_DFF_P_
u_gain.im[157]$_DFF_P_ u_gain.floor_im[7]$_DFF_P_
u_gain.im[158]$_DFF_P_ u_gain.floor_im[8]$_DFF_P_
u_gain.im[159]$_DFF_P_ u_gain.floor_im[9]$_DFF_P_
u_gain.im[160]$_DFF_P_ u_gain.floor_im[10]$_DFF_P_
u_gain.im[161]$_DFF_P_ u_gain.floor_im[11]$_DFF_P_
u_gain.im[162]$_DFF_P_ u_gain.floor_im[12]$_DFF_P_
u_gain.im[163]$_DFF_P_ u_gain.floor_im[13]$_DFF_P_
u_gain.im[164]$_DFF_P_ u_gain.floor_im[14]$_DFF_P_
u_gain.gain_product[16]$_DFF_P_ u_gain.floor_gain[0]$_DFF_P_
u_gain.gain_product[17]$_DFF_P_ u_gain.floor_gain[1]$_DFF_P_
u_gain.gain_product[18]$_DFF_P_ u_gain.floor_gain[2]$_DFF_P_
u_gain.gain_product[19]$_DFF_P_ u_gain.floor_gain[3]$_DFF_P_
u_gain.gain_product[20]$_DFF_P_ u_gain.floor_gain[4]$_DFF_P_
u_gain.gain_product[21]$_DFF_P_ u_gain.floor_gain[5]$_DFF_P_
u_gain.gain_product[22]$_DFF_P_ u_gain.floor_gain[6]$_DFF_P_
u_gain.gain_product[23]$_DFF_P_ u_gain.floor_gain[7]$_DFF_P_
u_gain.gain_product[24]$_DFF_P_ u_gain.floor_gain[8]$_DFF_P_
u_gain.gain_product[25]$_DFF_P_ u_gain.floor_gain[9]$_DFF_P_
u_gain.gain_product[26]$_DFF_P_ u_gain.floor_gain[10]$_DFF_P_
u_gain.gain_product[27]$_DFF_P_ u_gain.floor_gain[11]$_DFF_P_
u_gain.gain_product[28]$_DFF_P_ u_gain.floor_gain[12]$_DFF_P_
u_gain.gain_product[29]$_DFF_P_ u_gain.floor_gain[13]$_DFF_P_
u_gain.gain_product[30]$_DFF_P_ u_gain.floor_gain[14]$_DFF_P_
u_gain.gain_product[31]$_DFF_P_ u_gain.floor_gain[15]$_DFF_P_
