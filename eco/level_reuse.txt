# The level patch's saturated result, which fed the spare register filtered[6] of the released
# filter and now feeds the sample registers, is taken from the logic before that register.
u_filter.filtered[0] u_filter.filtered[6][0]$_DFF_P_ D
u_filter.filtered[1] u_filter.filtered[6][1]$_DFF_P_ D
u_filter.filtered[2] u_filter.filtered[6][2]$_DFF_P_ D
u_filter.filtered[3] u_filter.filtered[6][3]$_DFF_P_ D
u_filter.filtered[4] u_filter.filtered[6][4]$_DFF_P_ D
u_filter.filtered[5] u_filter.filtered[6][5]$_DFF_P_ D
u_filter.filtered[6] u_filter.filtered[6][6]$_DFF_P_ D
u_filter.filtered[7] u_filter.filtered[6][7]$_DFF_P_ D
u_filter.filtered[8] u_filter.filtered[6][8]$_DFF_P_ D
u_filter.filtered[9] u_filter.filtered[6][9]$_DFF_P_ D
u_filter.filtered[10] u_filter.filtered[6][10]$_DFF_P_ D
u_filter.filtered[11] u_filter.filtered[6][11]$_DFF_P_ D
u_filter.filtered[12] u_filter.filtered[6][12]$_DFF_P_ D
u_filter.filtered[13] u_filter.filtered[6][13]$_DFF_P_ D
u_filter.filtered[14] u_filter.filtered[6][14]$_DFF_P_ D
u_filter.filtered[15] u_filter.filtered[6][15]$_DFF_P_ D
u_filter.filtered[16] u_filter.filtered[6][16]$_DFF_P_ D
u_filter.filtered[17] u_filter.filtered[6][17]$_DFF_P_ D
u_filter.filtered[18] u_filter.filtered[6][18]$_DFF_P_ D
u_filter.filtered[19] u_filter.filtered[6][19]$_DFF_P_ D
u_filter.filtered[20] u_filter.filtered[6][20]$_DFF_P_ D
u_filter.filtered[21] u_filter.filtered[6][21]$_DFF_P_ D
u_filter.filtered[22] u_filter.filtered[6][22]$_DFF_P_ D
u_filter.filtered[23] u_filter.filtered[6][23]$_DFF_P_ D
u_filter.filtered[24] u_filter.filtered[6][24]$_DFF_P_ D
u_filter.filtered[25] u_filter.filtered[6][25]$_DFF_P_ D
u_filter.filtered[26] u_filter.filtered[6][26]$_DFF_P_ D
u_filter.filtered[27] u_filter.filtered[6][27]$_DFF_P_ D
u_filter.filtered[28] u_filter.filtered[6][28]$_DFF_P_ D
u_filter.filtered[29] u_filter.filtered[6][29]$_DFF_P_ D
u_filter.filtered[30] u_filter.filtered[6][30]$_DFF_P_ D
u_filter.filtered[31] u_filter.filtered[6][31]$_DFF_P_ D
