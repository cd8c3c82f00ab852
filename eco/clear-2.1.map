# Release 2.1: the clear register wired from spare cells of the top's routed database
#
# One line a pin: cell, pin and the net that the pin joins. A net named eco21_* is new;
# every other net is a net of release 2.0. A spare that is used leaves its tie net on every
# pin, and its tie cell stays. The last column names the signal of the patched RTL.
#
# The flag's D input ORs a term into the a221oi u_ingress._2581_ on pin C1, which release 2.0
# drives with st_proto_err | write_error (net u_ingress._1261_). For a write to 0x05 that
# term must be st_proto_err with the clear applied, and for any other address it stays as it
# was, so a mux picks between them on the address decode:
#   flag_term = address_0x05 ? st_proto_err & !(config_write & config_value[0]) : u_ingress._1261_
# Without config_write the old term is st_proto_err alone, so the decode needs no write
# enable. The AND of the kept flag is a mux whose select is also its 0 input.

# cell               pin  net                       signal
spare_6_nor2_1       A    _0592_                    # config_address[3]
spare_6_nor2_1       B    _0590_                    # config_address[1]
spare_6_nor2_1       Y    eco21_address_3_1_zero    # !a[3] & !a[1]

spare_6_nand2_1      A    eco21_address_3_1_zero
spare_6_nand2_1      B    _0591_                    # config_address[2]
spare_6_nand2_1      Y    eco21_address_3_1_not_2   # !(a[3:1] == 3'b010)

spare_6_nand2_2      A    _1369_                    # config_address[7:4] == 0
spare_6_nand2_2      B    _0589_                    # config_address[0]
spare_6_nand2_2      Y    eco21_address_high_zero_odd_n   # !(a[7:4] == 0 & a[0])

spare_6_nor2_2       A    eco21_address_3_1_not_2
spare_6_nor2_2       B    eco21_address_high_zero_odd_n
spare_6_nor2_2       Y    eco21_address_0x05        # config_address == 0x05

spare_19_nand2_1     A    _0776_                    # config_write
spare_19_nand2_1     B    _0446_                    # config_value[0]
spare_19_nand2_1     Y    eco21_clear_n             # !(config_write & config_value[0])

spare_6_mux2_1       S    eco21_clear_n
spare_6_mux2_1       A0   eco21_clear_n
spare_6_mux2_1       A1   net3368                   # st_proto_err
spare_6_mux2_1       X    eco21_flag_kept           # st_proto_err & !(config_write & config_value[0])

spare_6_mux2_2       S    eco21_address_0x05
spare_6_mux2_2       A0   u_ingress._1261_          # st_proto_err | write_error of release 2.0
spare_6_mux2_2       A1   eco21_flag_kept
spare_6_mux2_2       X    eco21_flag_term

u_ingress._2581_     C1   eco21_flag_term           # was u_ingress._1261_
