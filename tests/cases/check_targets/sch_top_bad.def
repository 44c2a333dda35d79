VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sch_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 44000 22000 ) ;
TRACKS X 16 DO 688 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 344 STEP 64 LAYER M7 ;

COMPONENTS 10 ;
    - u_ingress sch_ingress + FIXED ( 12000 14000 ) N ;
    - u_channel0 sch_channel + FIXED ( 1000 2000 ) N ;
    - u_channel1 sch_channel + FIXED ( 8000 2000 ) N ;
    - u_channel2 sch_channel + FIXED ( 15000 2000 ) N ;
    - u_channel3 sch_channel + FIXED ( 35000 2000 ) N ;
    - u_slow0 INVx1_ASAP7_75t_SL + PLACED ( 30000 12000 ) N ;
    - u_slow1 INVx1_ASAP7_75t_SL + PLACED ( 30108 12000 ) N ;
    - u_slow2 INVx1_ASAP7_75t_SL + PLACED ( 30216 12000 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 30324 12000 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + PLACED ( 29000 12000 ) N ;
END COMPONENTS

PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 22000 22000 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 0 ) N ;
    - cpl_valid + NET cpl_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 44000 11000 ) N ;
    - dfi0_row_valid + NET dfi0_row_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 3000 0 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 11000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 12000 ) N ;
END PINS

BLOCKAGES 230 ;
    - LAYER M7 RECT ( 0 0 ) ( 32 22000 ) ;
    - LAYER M7 RECT ( 192 0 ) ( 224 22000 ) ;
    - LAYER M7 RECT ( 384 0 ) ( 416 22000 ) ;
    - LAYER M7 RECT ( 576 0 ) ( 608 22000 ) ;
    - LAYER M7 RECT ( 768 0 ) ( 800 22000 ) ;
    - LAYER M7 RECT ( 960 0 ) ( 992 22000 ) ;
    - LAYER M7 RECT ( 1152 0 ) ( 1184 22000 ) ;
    - LAYER M7 RECT ( 1344 0 ) ( 1376 22000 ) ;
    - LAYER M7 RECT ( 1536 0 ) ( 1568 22000 ) ;
    - LAYER M7 RECT ( 1728 0 ) ( 1760 22000 ) ;
    - LAYER M7 RECT ( 1920 0 ) ( 1952 22000 ) ;
    - LAYER M7 RECT ( 2112 0 ) ( 2144 22000 ) ;
    - LAYER M7 RECT ( 2304 0 ) ( 2336 22000 ) ;
    - LAYER M7 RECT ( 2496 0 ) ( 2528 22000 ) ;
    - LAYER M7 RECT ( 2688 0 ) ( 2720 22000 ) ;
    - LAYER M7 RECT ( 2880 0 ) ( 2912 22000 ) ;
    - LAYER M7 RECT ( 3072 0 ) ( 3104 22000 ) ;
    - LAYER M7 RECT ( 3264 0 ) ( 3296 22000 ) ;
    - LAYER M7 RECT ( 3456 0 ) ( 3488 22000 ) ;
    - LAYER M7 RECT ( 3648 0 ) ( 3680 22000 ) ;
    - LAYER M7 RECT ( 3840 0 ) ( 3872 22000 ) ;
    - LAYER M7 RECT ( 4032 0 ) ( 4064 22000 ) ;
    - LAYER M7 RECT ( 4224 0 ) ( 4256 22000 ) ;
    - LAYER M7 RECT ( 4416 0 ) ( 4448 22000 ) ;
    - LAYER M7 RECT ( 4608 0 ) ( 4640 22000 ) ;
    - LAYER M7 RECT ( 4800 0 ) ( 4832 22000 ) ;
    - LAYER M7 RECT ( 4992 0 ) ( 5024 22000 ) ;
    - LAYER M7 RECT ( 5184 0 ) ( 5216 22000 ) ;
    - LAYER M7 RECT ( 5376 0 ) ( 5408 22000 ) ;
    - LAYER M7 RECT ( 5568 0 ) ( 5600 22000 ) ;
    - LAYER M7 RECT ( 5760 0 ) ( 5792 22000 ) ;
    - LAYER M7 RECT ( 5952 0 ) ( 5984 22000 ) ;
    - LAYER M7 RECT ( 6144 0 ) ( 6176 22000 ) ;
    - LAYER M7 RECT ( 6336 0 ) ( 6368 22000 ) ;
    - LAYER M7 RECT ( 6528 0 ) ( 6560 22000 ) ;
    - LAYER M7 RECT ( 6720 0 ) ( 6752 22000 ) ;
    - LAYER M7 RECT ( 6912 0 ) ( 6944 22000 ) ;
    - LAYER M7 RECT ( 7104 0 ) ( 7136 22000 ) ;
    - LAYER M7 RECT ( 7296 0 ) ( 7328 22000 ) ;
    - LAYER M7 RECT ( 7488 0 ) ( 7520 22000 ) ;
    - LAYER M7 RECT ( 7680 0 ) ( 7712 22000 ) ;
    - LAYER M7 RECT ( 7872 0 ) ( 7904 22000 ) ;
    - LAYER M7 RECT ( 8064 0 ) ( 8096 22000 ) ;
    - LAYER M7 RECT ( 8256 0 ) ( 8288 22000 ) ;
    - LAYER M7 RECT ( 8448 0 ) ( 8480 22000 ) ;
    - LAYER M7 RECT ( 8640 0 ) ( 8672 22000 ) ;
    - LAYER M7 RECT ( 8832 0 ) ( 8864 22000 ) ;
    - LAYER M7 RECT ( 9024 0 ) ( 9056 22000 ) ;
    - LAYER M7 RECT ( 9216 0 ) ( 9248 22000 ) ;
    - LAYER M7 RECT ( 9408 0 ) ( 9440 22000 ) ;
    - LAYER M7 RECT ( 9600 0 ) ( 9632 22000 ) ;
    - LAYER M7 RECT ( 9792 0 ) ( 9824 22000 ) ;
    - LAYER M7 RECT ( 9984 0 ) ( 10016 22000 ) ;
    - LAYER M7 RECT ( 10176 0 ) ( 10208 22000 ) ;
    - LAYER M7 RECT ( 10368 0 ) ( 10400 22000 ) ;
    - LAYER M7 RECT ( 10560 0 ) ( 10592 22000 ) ;
    - LAYER M7 RECT ( 10752 0 ) ( 10784 22000 ) ;
    - LAYER M7 RECT ( 10944 0 ) ( 10976 22000 ) ;
    - LAYER M7 RECT ( 11136 0 ) ( 11168 22000 ) ;
    - LAYER M7 RECT ( 11328 0 ) ( 11360 22000 ) ;
    - LAYER M7 RECT ( 11520 0 ) ( 11552 22000 ) ;
    - LAYER M7 RECT ( 11712 0 ) ( 11744 22000 ) ;
    - LAYER M7 RECT ( 11904 0 ) ( 11936 22000 ) ;
    - LAYER M7 RECT ( 12096 0 ) ( 12128 22000 ) ;
    - LAYER M7 RECT ( 12288 0 ) ( 12320 22000 ) ;
    - LAYER M7 RECT ( 12480 0 ) ( 12512 22000 ) ;
    - LAYER M7 RECT ( 12672 0 ) ( 12704 22000 ) ;
    - LAYER M7 RECT ( 12864 0 ) ( 12896 22000 ) ;
    - LAYER M7 RECT ( 13056 0 ) ( 13088 22000 ) ;
    - LAYER M7 RECT ( 13248 0 ) ( 13280 22000 ) ;
    - LAYER M7 RECT ( 13440 0 ) ( 13472 22000 ) ;
    - LAYER M7 RECT ( 13632 0 ) ( 13664 22000 ) ;
    - LAYER M7 RECT ( 13824 0 ) ( 13856 22000 ) ;
    - LAYER M7 RECT ( 14016 0 ) ( 14048 22000 ) ;
    - LAYER M7 RECT ( 14208 0 ) ( 14240 22000 ) ;
    - LAYER M7 RECT ( 14400 0 ) ( 14432 22000 ) ;
    - LAYER M7 RECT ( 14592 0 ) ( 14624 22000 ) ;
    - LAYER M7 RECT ( 14784 0 ) ( 14816 22000 ) ;
    - LAYER M7 RECT ( 14976 0 ) ( 15008 22000 ) ;
    - LAYER M7 RECT ( 15168 0 ) ( 15200 22000 ) ;
    - LAYER M7 RECT ( 15360 0 ) ( 15392 22000 ) ;
    - LAYER M7 RECT ( 15552 0 ) ( 15584 22000 ) ;
    - LAYER M7 RECT ( 15744 0 ) ( 15776 22000 ) ;
    - LAYER M7 RECT ( 15936 0 ) ( 15968 22000 ) ;
    - LAYER M7 RECT ( 16128 0 ) ( 16160 22000 ) ;
    - LAYER M7 RECT ( 16320 0 ) ( 16352 22000 ) ;
    - LAYER M7 RECT ( 16512 0 ) ( 16544 22000 ) ;
    - LAYER M7 RECT ( 16704 0 ) ( 16736 22000 ) ;
    - LAYER M7 RECT ( 16896 0 ) ( 16928 22000 ) ;
    - LAYER M7 RECT ( 17088 0 ) ( 17120 22000 ) ;
    - LAYER M7 RECT ( 17280 0 ) ( 17312 22000 ) ;
    - LAYER M7 RECT ( 17472 0 ) ( 17504 22000 ) ;
    - LAYER M7 RECT ( 17664 0 ) ( 17696 22000 ) ;
    - LAYER M7 RECT ( 17856 0 ) ( 17888 22000 ) ;
    - LAYER M7 RECT ( 18048 0 ) ( 18080 22000 ) ;
    - LAYER M7 RECT ( 18240 0 ) ( 18272 22000 ) ;
    - LAYER M7 RECT ( 18432 0 ) ( 18464 22000 ) ;
    - LAYER M7 RECT ( 18624 0 ) ( 18656 22000 ) ;
    - LAYER M7 RECT ( 18816 0 ) ( 18848 22000 ) ;
    - LAYER M7 RECT ( 19008 0 ) ( 19040 22000 ) ;
    - LAYER M7 RECT ( 19200 0 ) ( 19232 22000 ) ;
    - LAYER M7 RECT ( 19392 0 ) ( 19424 22000 ) ;
    - LAYER M7 RECT ( 19584 0 ) ( 19616 22000 ) ;
    - LAYER M7 RECT ( 19776 0 ) ( 19808 22000 ) ;
    - LAYER M7 RECT ( 19968 0 ) ( 20000 22000 ) ;
    - LAYER M7 RECT ( 20160 0 ) ( 20192 22000 ) ;
    - LAYER M7 RECT ( 20352 0 ) ( 20384 22000 ) ;
    - LAYER M7 RECT ( 20544 0 ) ( 20576 22000 ) ;
    - LAYER M7 RECT ( 20736 0 ) ( 20768 22000 ) ;
    - LAYER M7 RECT ( 20928 0 ) ( 20960 22000 ) ;
    - LAYER M7 RECT ( 21120 0 ) ( 21152 22000 ) ;
    - LAYER M7 RECT ( 21312 0 ) ( 21344 22000 ) ;
    - LAYER M7 RECT ( 21504 0 ) ( 21536 22000 ) ;
    - LAYER M7 RECT ( 21696 0 ) ( 21728 22000 ) ;
    - LAYER M7 RECT ( 21888 0 ) ( 21920 22000 ) ;
    - LAYER M7 RECT ( 22080 0 ) ( 22112 22000 ) ;
    - LAYER M7 RECT ( 22272 0 ) ( 22304 22000 ) ;
    - LAYER M7 RECT ( 22464 0 ) ( 22496 22000 ) ;
    - LAYER M7 RECT ( 22656 0 ) ( 22688 22000 ) ;
    - LAYER M7 RECT ( 22848 0 ) ( 22880 22000 ) ;
    - LAYER M7 RECT ( 23040 0 ) ( 23072 22000 ) ;
    - LAYER M7 RECT ( 23232 0 ) ( 23264 22000 ) ;
    - LAYER M7 RECT ( 23424 0 ) ( 23456 22000 ) ;
    - LAYER M7 RECT ( 23616 0 ) ( 23648 22000 ) ;
    - LAYER M7 RECT ( 23808 0 ) ( 23840 22000 ) ;
    - LAYER M7 RECT ( 24000 0 ) ( 24032 22000 ) ;
    - LAYER M7 RECT ( 24192 0 ) ( 24224 22000 ) ;
    - LAYER M7 RECT ( 24384 0 ) ( 24416 22000 ) ;
    - LAYER M7 RECT ( 24576 0 ) ( 24608 22000 ) ;
    - LAYER M7 RECT ( 24768 0 ) ( 24800 22000 ) ;
    - LAYER M7 RECT ( 24960 0 ) ( 24992 22000 ) ;
    - LAYER M7 RECT ( 25152 0 ) ( 25184 22000 ) ;
    - LAYER M7 RECT ( 25344 0 ) ( 25376 22000 ) ;
    - LAYER M7 RECT ( 25536 0 ) ( 25568 22000 ) ;
    - LAYER M7 RECT ( 25728 0 ) ( 25760 22000 ) ;
    - LAYER M7 RECT ( 25920 0 ) ( 25952 22000 ) ;
    - LAYER M7 RECT ( 26112 0 ) ( 26144 22000 ) ;
    - LAYER M7 RECT ( 26304 0 ) ( 26336 22000 ) ;
    - LAYER M7 RECT ( 26496 0 ) ( 26528 22000 ) ;
    - LAYER M7 RECT ( 26688 0 ) ( 26720 22000 ) ;
    - LAYER M7 RECT ( 26880 0 ) ( 26912 22000 ) ;
    - LAYER M7 RECT ( 27072 0 ) ( 27104 22000 ) ;
    - LAYER M7 RECT ( 27264 0 ) ( 27296 22000 ) ;
    - LAYER M7 RECT ( 27456 0 ) ( 27488 22000 ) ;
    - LAYER M7 RECT ( 27648 0 ) ( 27680 22000 ) ;
    - LAYER M7 RECT ( 27840 0 ) ( 27872 22000 ) ;
    - LAYER M7 RECT ( 28032 0 ) ( 28064 22000 ) ;
    - LAYER M7 RECT ( 28224 0 ) ( 28256 22000 ) ;
    - LAYER M7 RECT ( 28416 0 ) ( 28448 22000 ) ;
    - LAYER M7 RECT ( 28608 0 ) ( 28640 22000 ) ;
    - LAYER M7 RECT ( 28800 0 ) ( 28832 22000 ) ;
    - LAYER M7 RECT ( 28992 0 ) ( 29024 22000 ) ;
    - LAYER M7 RECT ( 29184 0 ) ( 29216 22000 ) ;
    - LAYER M7 RECT ( 29376 0 ) ( 29408 22000 ) ;
    - LAYER M7 RECT ( 29568 0 ) ( 29600 22000 ) ;
    - LAYER M7 RECT ( 29760 0 ) ( 29792 22000 ) ;
    - LAYER M7 RECT ( 29952 0 ) ( 29984 22000 ) ;
    - LAYER M7 RECT ( 30144 0 ) ( 30176 22000 ) ;
    - LAYER M7 RECT ( 30336 0 ) ( 30368 22000 ) ;
    - LAYER M7 RECT ( 30528 0 ) ( 30560 22000 ) ;
    - LAYER M7 RECT ( 30720 0 ) ( 30752 22000 ) ;
    - LAYER M7 RECT ( 30912 0 ) ( 30944 22000 ) ;
    - LAYER M7 RECT ( 31104 0 ) ( 31136 22000 ) ;
    - LAYER M7 RECT ( 31296 0 ) ( 31328 22000 ) ;
    - LAYER M7 RECT ( 31488 0 ) ( 31520 22000 ) ;
    - LAYER M7 RECT ( 31680 0 ) ( 31712 22000 ) ;
    - LAYER M7 RECT ( 31872 0 ) ( 31904 22000 ) ;
    - LAYER M7 RECT ( 32064 0 ) ( 32096 22000 ) ;
    - LAYER M7 RECT ( 32256 0 ) ( 32288 22000 ) ;
    - LAYER M7 RECT ( 32448 0 ) ( 32480 22000 ) ;
    - LAYER M7 RECT ( 32640 0 ) ( 32672 22000 ) ;
    - LAYER M7 RECT ( 32832 0 ) ( 32864 22000 ) ;
    - LAYER M7 RECT ( 33024 0 ) ( 33056 22000 ) ;
    - LAYER M7 RECT ( 33216 0 ) ( 33248 22000 ) ;
    - LAYER M7 RECT ( 33408 0 ) ( 33440 22000 ) ;
    - LAYER M7 RECT ( 33600 0 ) ( 33632 22000 ) ;
    - LAYER M7 RECT ( 33792 0 ) ( 33824 22000 ) ;
    - LAYER M7 RECT ( 33984 0 ) ( 34016 22000 ) ;
    - LAYER M7 RECT ( 34176 0 ) ( 34208 22000 ) ;
    - LAYER M7 RECT ( 34368 0 ) ( 34400 22000 ) ;
    - LAYER M7 RECT ( 34560 0 ) ( 34592 22000 ) ;
    - LAYER M7 RECT ( 34752 0 ) ( 34784 22000 ) ;
    - LAYER M7 RECT ( 34944 0 ) ( 34976 22000 ) ;
    - LAYER M7 RECT ( 35136 0 ) ( 35168 22000 ) ;
    - LAYER M7 RECT ( 35328 0 ) ( 35360 22000 ) ;
    - LAYER M7 RECT ( 35520 0 ) ( 35552 22000 ) ;
    - LAYER M7 RECT ( 35712 0 ) ( 35744 22000 ) ;
    - LAYER M7 RECT ( 35904 0 ) ( 35936 22000 ) ;
    - LAYER M7 RECT ( 36096 0 ) ( 36128 22000 ) ;
    - LAYER M7 RECT ( 36288 0 ) ( 36320 22000 ) ;
    - LAYER M7 RECT ( 36480 0 ) ( 36512 22000 ) ;
    - LAYER M7 RECT ( 36672 0 ) ( 36704 22000 ) ;
    - LAYER M7 RECT ( 36864 0 ) ( 36896 22000 ) ;
    - LAYER M7 RECT ( 37056 0 ) ( 37088 22000 ) ;
    - LAYER M7 RECT ( 37248 0 ) ( 37280 22000 ) ;
    - LAYER M7 RECT ( 37440 0 ) ( 37472 22000 ) ;
    - LAYER M7 RECT ( 37632 0 ) ( 37664 22000 ) ;
    - LAYER M7 RECT ( 37824 0 ) ( 37856 22000 ) ;
    - LAYER M7 RECT ( 38016 0 ) ( 38048 22000 ) ;
    - LAYER M7 RECT ( 38208 0 ) ( 38240 22000 ) ;
    - LAYER M7 RECT ( 38400 0 ) ( 38432 22000 ) ;
    - LAYER M7 RECT ( 38592 0 ) ( 38624 22000 ) ;
    - LAYER M7 RECT ( 38784 0 ) ( 38816 22000 ) ;
    - LAYER M7 RECT ( 38976 0 ) ( 39008 22000 ) ;
    - LAYER M7 RECT ( 39168 0 ) ( 39200 22000 ) ;
    - LAYER M7 RECT ( 39360 0 ) ( 39392 22000 ) ;
    - LAYER M7 RECT ( 39552 0 ) ( 39584 22000 ) ;
    - LAYER M7 RECT ( 39744 0 ) ( 39776 22000 ) ;
    - LAYER M7 RECT ( 39936 0 ) ( 39968 22000 ) ;
    - LAYER M7 RECT ( 40128 0 ) ( 40160 22000 ) ;
    - LAYER M7 RECT ( 40320 0 ) ( 40352 22000 ) ;
    - LAYER M7 RECT ( 40512 0 ) ( 40544 22000 ) ;
    - LAYER M7 RECT ( 40704 0 ) ( 40736 22000 ) ;
    - LAYER M7 RECT ( 40896 0 ) ( 40928 22000 ) ;
    - LAYER M7 RECT ( 41088 0 ) ( 41120 22000 ) ;
    - LAYER M7 RECT ( 41280 0 ) ( 41312 22000 ) ;
    - LAYER M7 RECT ( 41472 0 ) ( 41504 22000 ) ;
    - LAYER M7 RECT ( 41664 0 ) ( 41696 22000 ) ;
    - LAYER M7 RECT ( 41856 0 ) ( 41888 22000 ) ;
    - LAYER M7 RECT ( 42048 0 ) ( 42080 22000 ) ;
    - LAYER M7 RECT ( 42240 0 ) ( 42272 22000 ) ;
    - LAYER M7 RECT ( 42432 0 ) ( 42464 22000 ) ;
    - LAYER M7 RECT ( 42624 0 ) ( 42656 22000 ) ;
    - LAYER M7 RECT ( 42816 0 ) ( 42848 22000 ) ;
    - LAYER M7 RECT ( 43008 0 ) ( 43040 22000 ) ;
    - LAYER M7 RECT ( 43200 0 ) ( 43232 22000 ) ;
    - LAYER M7 RECT ( 43392 0 ) ( 43424 22000 ) ;
    - LAYER M7 RECT ( 43584 0 ) ( 43616 22000 ) ;
    - LAYER M7 RECT ( 43776 0 ) ( 43808 22000 ) ;
    - LAYER M7 RECT ( 43968 0 ) ( 44000 22000 ) ;
END BLOCKAGES

SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 80 0 ) ( 80 22000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 32 + SHAPE STRIPE ( 208 0 ) ( 208 22000 ) ;
END SPECIALNETS

NETS 2 ;
    - overhead ( u_slow0 A ) ( u_buffer Y ) + USE SIGNAL
      + ROUTED M7 ( 400 1000 ) ( * 5000 )
      NEW M2 ( 30000 12100 ) ( 30400 * ) ;
    - beside ( u_slow1 A ) ( u_slow0 Y ) + USE SIGNAL
      + ROUTED M7 ( 464 1000 ) ( * 5000 ) ;
END NETS

END DESIGN
