# Routed bank slice with a fault in every item of scripts/check_routed.py
# (run it with --def on this file, level femc_bank). Expected failures:
# net_unrouted has no wires, net_bogus_via uses an undefined via, net_high
# runs on M7, net_notch crosses the notch on M4, u_notch_buffer stands in the
# notch, a VDD strap crosses the notch on M6, dram_rd_valid sits on the east
# edge below the notch band, ev_fill is on M7, 80 register files put the
# utilization over 78%, and the buffers of req_valid, dram_rd_valid and
# ev_fill stand 160, 18 and 207 um from their pins.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN femc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 338256 86400 ) ;
VIAS 1 ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 84 ;
    - u_driver BUFx2_ASAP7_75t_R + PLACED ( 10000 40230 ) N ;
    - u_load BUFx2_ASAP7_75t_R + PLACED ( 20000 45090 ) N ;
    - u_far BUFx2_ASAP7_75t_R + PLACED ( 150000 60210 ) N ;
    - u_notch_buffer BUFx2_ASAP7_75t_R + PLACED ( 320000 10260 ) N ;
    - u_file_0 fakeregfile_128x64 + FIXED ( 40000 0 ) N ;
    - u_file_1 fakeregfile_128x64 + FIXED ( 43000 0 ) N ;
    - u_file_2 fakeregfile_128x64 + FIXED ( 46000 0 ) N ;
    - u_file_3 fakeregfile_128x64 + FIXED ( 49000 0 ) N ;
    - u_file_4 fakeregfile_128x64 + FIXED ( 52000 0 ) N ;
    - u_file_5 fakeregfile_128x64 + FIXED ( 55000 0 ) N ;
    - u_file_6 fakeregfile_128x64 + FIXED ( 58000 0 ) N ;
    - u_file_7 fakeregfile_128x64 + FIXED ( 61000 0 ) N ;
    - u_file_8 fakeregfile_128x64 + FIXED ( 64000 0 ) N ;
    - u_file_9 fakeregfile_128x64 + FIXED ( 67000 0 ) N ;
    - u_file_10 fakeregfile_128x64 + FIXED ( 70000 0 ) N ;
    - u_file_11 fakeregfile_128x64 + FIXED ( 73000 0 ) N ;
    - u_file_12 fakeregfile_128x64 + FIXED ( 76000 0 ) N ;
    - u_file_13 fakeregfile_128x64 + FIXED ( 79000 0 ) N ;
    - u_file_14 fakeregfile_128x64 + FIXED ( 82000 0 ) N ;
    - u_file_15 fakeregfile_128x64 + FIXED ( 85000 0 ) N ;
    - u_file_16 fakeregfile_128x64 + FIXED ( 88000 0 ) N ;
    - u_file_17 fakeregfile_128x64 + FIXED ( 91000 0 ) N ;
    - u_file_18 fakeregfile_128x64 + FIXED ( 94000 0 ) N ;
    - u_file_19 fakeregfile_128x64 + FIXED ( 97000 0 ) N ;
    - u_file_20 fakeregfile_128x64 + FIXED ( 100000 0 ) N ;
    - u_file_21 fakeregfile_128x64 + FIXED ( 103000 0 ) N ;
    - u_file_22 fakeregfile_128x64 + FIXED ( 106000 0 ) N ;
    - u_file_23 fakeregfile_128x64 + FIXED ( 109000 0 ) N ;
    - u_file_24 fakeregfile_128x64 + FIXED ( 112000 0 ) N ;
    - u_file_25 fakeregfile_128x64 + FIXED ( 115000 0 ) N ;
    - u_file_26 fakeregfile_128x64 + FIXED ( 118000 0 ) N ;
    - u_file_27 fakeregfile_128x64 + FIXED ( 121000 0 ) N ;
    - u_file_28 fakeregfile_128x64 + FIXED ( 124000 0 ) N ;
    - u_file_29 fakeregfile_128x64 + FIXED ( 127000 0 ) N ;
    - u_file_30 fakeregfile_128x64 + FIXED ( 130000 0 ) N ;
    - u_file_31 fakeregfile_128x64 + FIXED ( 133000 0 ) N ;
    - u_file_32 fakeregfile_128x64 + FIXED ( 136000 0 ) N ;
    - u_file_33 fakeregfile_128x64 + FIXED ( 139000 0 ) N ;
    - u_file_34 fakeregfile_128x64 + FIXED ( 142000 0 ) N ;
    - u_file_35 fakeregfile_128x64 + FIXED ( 145000 0 ) N ;
    - u_file_36 fakeregfile_128x64 + FIXED ( 148000 0 ) N ;
    - u_file_37 fakeregfile_128x64 + FIXED ( 151000 0 ) N ;
    - u_file_38 fakeregfile_128x64 + FIXED ( 154000 0 ) N ;
    - u_file_39 fakeregfile_128x64 + FIXED ( 157000 0 ) N ;
    - u_file_40 fakeregfile_128x64 + FIXED ( 40000 40000 ) N ;
    - u_file_41 fakeregfile_128x64 + FIXED ( 43000 40000 ) N ;
    - u_file_42 fakeregfile_128x64 + FIXED ( 46000 40000 ) N ;
    - u_file_43 fakeregfile_128x64 + FIXED ( 49000 40000 ) N ;
    - u_file_44 fakeregfile_128x64 + FIXED ( 52000 40000 ) N ;
    - u_file_45 fakeregfile_128x64 + FIXED ( 55000 40000 ) N ;
    - u_file_46 fakeregfile_128x64 + FIXED ( 58000 40000 ) N ;
    - u_file_47 fakeregfile_128x64 + FIXED ( 61000 40000 ) N ;
    - u_file_48 fakeregfile_128x64 + FIXED ( 64000 40000 ) N ;
    - u_file_49 fakeregfile_128x64 + FIXED ( 67000 40000 ) N ;
    - u_file_50 fakeregfile_128x64 + FIXED ( 70000 40000 ) N ;
    - u_file_51 fakeregfile_128x64 + FIXED ( 73000 40000 ) N ;
    - u_file_52 fakeregfile_128x64 + FIXED ( 76000 40000 ) N ;
    - u_file_53 fakeregfile_128x64 + FIXED ( 79000 40000 ) N ;
    - u_file_54 fakeregfile_128x64 + FIXED ( 82000 40000 ) N ;
    - u_file_55 fakeregfile_128x64 + FIXED ( 85000 40000 ) N ;
    - u_file_56 fakeregfile_128x64 + FIXED ( 88000 40000 ) N ;
    - u_file_57 fakeregfile_128x64 + FIXED ( 91000 40000 ) N ;
    - u_file_58 fakeregfile_128x64 + FIXED ( 94000 40000 ) N ;
    - u_file_59 fakeregfile_128x64 + FIXED ( 97000 40000 ) N ;
    - u_file_60 fakeregfile_128x64 + FIXED ( 100000 40000 ) N ;
    - u_file_61 fakeregfile_128x64 + FIXED ( 103000 40000 ) N ;
    - u_file_62 fakeregfile_128x64 + FIXED ( 106000 40000 ) N ;
    - u_file_63 fakeregfile_128x64 + FIXED ( 109000 40000 ) N ;
    - u_file_64 fakeregfile_128x64 + FIXED ( 112000 40000 ) N ;
    - u_file_65 fakeregfile_128x64 + FIXED ( 115000 40000 ) N ;
    - u_file_66 fakeregfile_128x64 + FIXED ( 118000 40000 ) N ;
    - u_file_67 fakeregfile_128x64 + FIXED ( 121000 40000 ) N ;
    - u_file_68 fakeregfile_128x64 + FIXED ( 124000 40000 ) N ;
    - u_file_69 fakeregfile_128x64 + FIXED ( 127000 40000 ) N ;
    - u_file_70 fakeregfile_128x64 + FIXED ( 130000 40000 ) N ;
    - u_file_71 fakeregfile_128x64 + FIXED ( 133000 40000 ) N ;
    - u_file_72 fakeregfile_128x64 + FIXED ( 136000 40000 ) N ;
    - u_file_73 fakeregfile_128x64 + FIXED ( 139000 40000 ) N ;
    - u_file_74 fakeregfile_128x64 + FIXED ( 142000 40000 ) N ;
    - u_file_75 fakeregfile_128x64 + FIXED ( 145000 40000 ) N ;
    - u_file_76 fakeregfile_128x64 + FIXED ( 148000 40000 ) N ;
    - u_file_77 fakeregfile_128x64 + FIXED ( 151000 40000 ) N ;
    - u_file_78 fakeregfile_128x64 + FIXED ( 154000 40000 ) N ;
    - u_file_79 fakeregfile_128x64 + FIXED ( 157000 40000 ) N ;
END COMPONENTS
PINS 4 ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 50004 ) N ;
    - dram_rd_valid + NET dram_rd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 338160 10020 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 169128 86304 ) N ;
    - ev_fill + NET ev_fill + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -96 ) ( 16 96 )
        + FIXED ( 170856 86304 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 11553 ) ( 338256 11553 )
      NEW M5 0 + SHAPE STRIPE ( 302892 11553 ) via5_6_120_288_1_2_58_322 ;
END SPECIALNETS
NETS 6 ;
    - net_routed ( u_driver Y ) ( u_load A ) + USE SIGNAL
      + ROUTED M2 ( 10200 40500 ) ( 20000 40500 ) VIA23
      NEW M3 ( 20000 40500 ) ( 20000 45300 ) ;
    - net_unrouted ( u_load Y ) ( u_far A ) + USE SIGNAL ;
    - net_bogus_via ( u_far Y ) ( PIN req_valid ) + USE SIGNAL
      + ROUTED M2 ( 150200 60500 ) ( 140000 60500 ) VIA_NOT_DEFINED ;
    - net_high ( u_driver A ) ( PIN ev_fill ) + USE SIGNAL
      + ROUTED M6 ( 10000 40500 ) ( 10000 80000 ) VIA67
      NEW M7 ( 10000 80000 ) ( 170856 80000 ) ;
    - net_notch ( u_notch_buffer Y ) ( PIN dram_rd_valid ) + USE SIGNAL
      + ROUTED M4 ( 300000 10020 ) ( 338160 10020 ) ;
    - clk ( PIN clk ) ( u_driver CLK ) + USE CLOCK
      + ROUTED M5 ( 169128 86304 ) ( 169128 60000 ) ;
END NETS
END DESIGN
