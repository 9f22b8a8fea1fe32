# sha256 of release 1.2's layouts (6bc1ea6), written by 'sha256sum' in the build folder of its clean-checkout make signoff
41ca46e6ffb39478c75fe33a2cde89af57acc668f83d478ebe0fa6e53bbb619a  pcr_slice/final.def
33c12244c865dd6f4c6cd6301abca4c8345bebac284e1620bfb6e6752f5b4b42  pcr_slice/final.gds
e9437ed089bc5b8b8172ef549d866bd450b3b83419599b8bed4186ad076c6c84  pcr_slice/final.v
e9646a7949153081e4e25015c55c762a73b8bfaa2b845150ed1d0a5a36231bf3  pcr_top/final.def
b2adbf98129edbaaf0429946484982b5933a2ebc799d28a4d59e2118a0dff16d  pcr_top/final.gds
1a6b5346252d6920740ce0846abb445b14f52f65e716fe5128e6aa9b9789e45f  pcr_top/final.v
