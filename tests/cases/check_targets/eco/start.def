VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sch_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;

COMPONENTS 41 ;
    - u_sram fakeram7_64x28 + FIXED ( 1000 1000 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + PLACED ( 9000 1080 ) N ;
    - state_reg[0] SDFHx1_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
    - state_reg[1] SDFHx1_ASAP7_75t_R + PLACED ( 10500 1080 ) N ;
    - state_reg[2] SDFHx1_ASAP7_75t_R + PLACED ( 11000 1080 ) N ;
    - state_reg[3] SDFHx1_ASAP7_75t_R + PLACED ( 11500 1080 ) N ;
    - state_reg[4] SDFHx1_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - state_reg[5] SDFHx1_ASAP7_75t_R + PLACED ( 12500 1080 ) N ;
    - state_reg[6] SDFHx1_ASAP7_75t_R + PLACED ( 13000 1080 ) N ;
    - state_reg[7] SDFHx1_ASAP7_75t_R + PLACED ( 13500 1080 ) N ;
    - state_reg[8] SDFHx1_ASAP7_75t_R + PLACED ( 14000 1080 ) N ;
    - state_reg[9] SDFHx1_ASAP7_75t_R + PLACED ( 14500 1080 ) N ;
    - _100_ NAND2xp5_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
    - _101_ NAND2xp5_ASAP7_75t_R + PLACED ( 10200 2160 ) N ;
    - _102_ NAND2xp5_ASAP7_75t_R + PLACED ( 10400 2160 ) N ;
    - _103_ NAND2xp5_ASAP7_75t_R + PLACED ( 10600 2160 ) N ;
    - _104_ NAND2xp5_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
    - _105_ NAND2xp5_ASAP7_75t_R + PLACED ( 11000 2160 ) N ;
    - _106_ NAND2xp5_ASAP7_75t_R + PLACED ( 11200 2160 ) N ;
    - _107_ NAND2xp5_ASAP7_75t_R + PLACED ( 11400 2160 ) N ;
    - _108_ NAND2xp5_ASAP7_75t_R + PLACED ( 11600 2160 ) N ;
    - _109_ NAND2xp5_ASAP7_75t_R + PLACED ( 11800 2160 ) N ;
    - _110_ NAND2xp5_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
    - _111_ NAND2xp5_ASAP7_75t_R + PLACED ( 12200 2160 ) N ;
    - _112_ NAND2xp5_ASAP7_75t_R + PLACED ( 12400 2160 ) N ;
    - _113_ NAND2xp5_ASAP7_75t_R + PLACED ( 12600 2160 ) N ;
    - _114_ NAND2xp5_ASAP7_75t_R + PLACED ( 12800 2160 ) N ;
    - _115_ NAND2xp5_ASAP7_75t_R + PLACED ( 13000 2160 ) N ;
    - _116_ NAND2xp5_ASAP7_75t_R + PLACED ( 13200 2160 ) N ;
    - _117_ NAND2xp5_ASAP7_75t_R + PLACED ( 13400 2160 ) N ;
    - _118_ NAND2xp5_ASAP7_75t_R + PLACED ( 13600 2160 ) N ;
    - _119_ NAND2xp5_ASAP7_75t_R + PLACED ( 13800 2160 ) N ;
    - _120_ NAND2xp5_ASAP7_75t_R + PLACED ( 14000 2160 ) N ;
    - _121_ NAND2xp5_ASAP7_75t_R + PLACED ( 14200 2160 ) N ;
    - _122_ NAND2xp5_ASAP7_75t_R + PLACED ( 14400 2160 ) N ;
    - _123_ NAND2xp5_ASAP7_75t_R + PLACED ( 14600 2160 ) N ;
    - _124_ NAND2xp5_ASAP7_75t_R + PLACED ( 14800 2160 ) N ;
    - _125_ NAND2xp5_ASAP7_75t_R + PLACED ( 15000 2160 ) N ;
    - _126_ NAND2xp5_ASAP7_75t_R + PLACED ( 15200 2160 ) N ;
    - _127_ NAND2xp5_ASAP7_75t_R + PLACED ( 15400 2160 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 19000 1080 ) N ;
END COMPONENTS

END DESIGN
