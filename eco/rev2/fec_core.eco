# Transport error indicator in ts_out, on spare groups 022 and 023
#
# instance            pin  net
# index_q == 0, in group 022 beside the byte counter
spare_022_nor0        A    u_ts_out/index_q\[0\]
spare_022_nor0        B    u_ts_out/index_q\[1\]
spare_022_nor0        Y    eco_rev2_index_zero_1_0
spare_022_nor1        A    u_ts_out/index_q\[2\]
spare_022_nor1        B    u_ts_out/index_q\[3\]
spare_022_nor1        Y    eco_rev2_index_zero_3_2
spare_022_aoi         A1   u_ts_out/index_q\[4\]
spare_022_aoi         A2   u_ts_out/index_q\[4\]
spare_022_aoi         B1   u_ts_out/index_q\[5\]
spare_022_aoi         Y    eco_rev2_index_zero_5_4
spare_022_mux         A0   u_ts_out/_0941_
spare_022_mux         S    u_ts_out/index_q\[7\]
spare_022_mux         X    eco_rev2_index_zero_7_6
spare_022_nand0       A    eco_rev2_index_zero_1_0
spare_022_nand0       B    eco_rev2_index_zero_3_2
spare_022_nand0       Y    eco_rev2_index_any_3_0
spare_022_nand1       A    eco_rev2_index_zero_5_4
spare_022_nand1       B    eco_rev2_index_zero_7_6
spare_022_nand1       Y    eco_rev2_index_any_7_4

# first data byte of an uncorrectable packet, in group 023 beside the beat path
spare_023_nor0        A    eco_rev2_index_any_7_4
spare_023_nor0        B    u_ts_out/header_q
spare_023_nor0        Y    eco_rev2_first_clear
spare_023_mux         A0   eco_rev2_first_clear
spare_023_mux         S    eco_rev2_index_any_3_0
spare_023_mux         X    eco_rev2_first_byte
spare_023_inv0        A    u_ts_out/_0881_
spare_023_inv0        Y    eco_rev2_beat_bit7
spare_023_aoi         A1   eco_rev2_first_byte
spare_023_aoi         A2   u_ts_out/bad_q
spare_023_aoi         B1   eco_rev2_beat_bit7
spare_023_aoi         Y    eco_rev2_beat_bit7_n

# the beat's bit 7 loads move to the new inverted bit
u_ts_out/_1997_       A    eco_rev2_beat_bit7_n
u_ts_out/_2015_       A1   eco_rev2_beat_bit7_n
