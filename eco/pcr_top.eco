# release 2.1 at the top: the ID register's revision field reads 0x02, on release 2.0's spare cells

# nets of release 2.0's layout, each with the pin that drives it: the read data of axi_rdata[0] and [1] and the ID's
# select, which is the register's own decode of araddr_q in the idle state, out of reset
net data0 _07984_ _25721_/Y
net data1 _08004_ _25741_/Y
net id_select net5696 load_slew6010/Y

# bit 1 reads 1 for the ID
NOR2 data1_n A=data1 B=id_select
INV data1_id A=data1_n
move data1 data1_id

# bit 0 reads 0 for the ID
INV data0_n A=data0
NOR2 data0_id A=data0_n B=id_select
move data0 data0_id
