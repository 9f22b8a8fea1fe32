# release 2.1 at the slice: the scrub's held visit, its wait counter and its hold register on release 2.0's spare cells

# nets of release 2.0's layout, each with the pin that drives it
net f507 _34561_ _66027_/Y
net idn _36734_ _68200_/Y
net nrst net3238 rebuffer3238/Y
net keep_old _34645_ _66111_/Y
net fc8to5_n _34557_ _66023_/Y
net fq0 _09348_ u_slice_in/frame_cycle[0]$_DFFE_PP_/QN
net fq1 _09349_ u_slice_in/frame_cycle[1]$_DFFE_PP_/QN
net fq2 _09350_ u_slice_in/frame_cycle[2]$_DFFE_PP_/QN
net fq3 _09351_ u_slice_in/frame_cycle[3]$_DFFE_PP_/QN
net fq4 _09352_ u_slice_in/frame_cycle[4]$_DFFE_PP_/QN
net fq9 _09357_ u_slice_in/frame_cycle[9]$_DFFE_PP_/QN
net lq0 _07720_ u_slice_in/scrub_left[0]$_DFFE_PP_/QN
net lq1 _07721_ u_slice_in/scrub_left[1]$_DFFE_PP_/QN
net lq2 _07722_ u_slice_in/scrub_left[2]$_DFFE_PP_/QN
net lq3 _07723_ u_slice_in/scrub_left[3]$_DFFE_PP_/QN
net left0 net1738 rebuffer1738/Y
net left1 _34567_ _66033_/Y
net left2 _34570_ _66036_/Y
net left3 _34562_ _66028_/Y

# scrub_wait and scrub_open on spare flops of the core clock, which take the registers' names
flop w0 D=wd0 QN=wq0 name=u_slice_in/scrub_wait[0]$_DFFE_PP_
flop w1 D=wd1 QN=wq1 name=u_slice_in/scrub_wait[1]$_DFFE_PP_
flop w2 D=wd2 QN=wq2 name=u_slice_in/scrub_wait[2]$_DFFE_PP_
flop w3 D=wd3 QN=wq3 name=u_slice_in/scrub_wait[3]$_DFFE_PP_
flop w4 D=wd4 QN=wq4 name=u_slice_in/scrub_wait[4]$_DFFE_PP_
flop w5 D=wd5 QN=wq5 name=u_slice_in/scrub_wait[5]$_DFFE_PP_
flop h D=hold_n_d QN=hold name=u_slice_in/scrub_open$_DFF_P_

# the wait is over at 63
NOR2 p01 A=wq0 B=wq1
NOR2 p23 A=wq2 B=wq3
NOR2 p45 A=wq4 B=wq5
NAND2 f1 A=p01 B=p23
INV g A=f1
NAND2 nfull A=g B=p45

# scrub_open for the next cycle, low at frame_cycle 1013 after the walk, out of reset, and the wait not over
NOR2 fc94 A=fq9 B=fq4
NOR2 fc20 A=fq2 B=fq0
NAND2 fc31_n A=fq3 B=fq1
NAND2 fc9420_n A=fc94 B=fc20
NOR2 low A=fc31_n B=fc9420_n
NAND2 run_n A=idn B=nrst
NOR2 high A=fc8to5_n B=run_n
NAND2 at1013_n A=low B=high
INV at1013 A=at1013_n
NAND2 hold_n_d A=at1013 B=nfull

# the mask reads as empty in the first cycle of frame 507 while scrub_open is low; the chain keeps the flops' own
# outputs
NOR2 sl0 A=lq0 B=hold
NOR2 sl1 A=lq1 B=hold
NOR2 sl2 A=lq2 B=hold
NOR2 sl3 A=lq3 B=hold
INV sq0 A=sl0
INV sq1 A=sl1
move left0 sl0
move left1 sl1
move left2 sl2
move left3 sl3
move lq0 sq0 keep-scan except rebuffer1738/A
move lq1 sq1 keep-scan except _66033_/A

# a bank left in the first cycle of a held frame 507 counts the period
NAND2 m1 A=lq0 B=lq1
NAND2 m2 A=lq2 B=lq3
NOR2 nleft A=m1 B=m2
NAND2 held_n A=hold B=f507
NOR2 inc A=held_n B=nleft
INV ninc A=inc
NAND2 nclr A=f507 B=ninc
NAND2 nk A=nrst B=nclr

# carries of the count
NOR2 t1 A=ninc B=wq0
NAND2 a2 A=inc B=p01
INV t2 A=a2
NOR2 t3 A=a2 B=wq2
NOR2 t4 A=ninc B=f1
NAND2 nt4 A=inc B=g
NOR2 t5 A=nt4 B=wq4

# next count: up when held, cleared in frame 507 otherwise and at reset
XOR2 x0 A=wq0 B=inc
XOR2 x1 A=wq1 B=t1
XOR2 x2 A=wq2 B=t2
XOR2 x3 A=wq3 B=t3
XOR2 x4 A=wq4 B=t4
XOR2 x5 A=wq5 B=t5
NOR2 wd0 A=nk B=x0
NOR2 wd1 A=nk B=x1
NOR2 wd2 A=nk B=x2
NOR2 wd3 A=nk B=x3
NOR2 wd4 A=nk B=x4
NOR2 wd5 A=nk B=x5

# the address stays while the wait is not zero
NAND2 o01 A=wq0 B=wq1
NAND2 o23 A=wq2 B=wq3
NAND2 o45 A=wq4 B=wq5
NOR2 z03 A=o01 B=o23
INV i45 A=o45
NAND2 nz A=z03 B=i45
AOI22 nkeep A1=keep_old A2=tiehi B1=nrst B2=nz
INV keep A=nkeep
move keep_old keep
