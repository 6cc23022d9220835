VERSION 5.8 ;
DESIGN eco_count_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 27 ;
    - u_cell_0 sky130_fd_sc_hd__nand2_1 + PLACED ( 0 10880 ) N ;
    - u_cell_1 sky130_fd_sc_hd__nand2_1 + PLACED ( 3680 10880 ) N ;
    - u_cell_2 sky130_fd_sc_hd__nand2_1 + PLACED ( 7360 10880 ) N ;
    - u_cell_3 sky130_fd_sc_hd__nand2_1 + PLACED ( 11040 10880 ) N ;
    - u_cell_4 sky130_fd_sc_hd__nand2_1 + PLACED ( 14720 10880 ) N ;
    - u_cell_5 sky130_fd_sc_hd__nand2_1 + PLACED ( 18400 10880 ) N ;
    - u_cell_6 sky130_fd_sc_hd__nand2_1 + PLACED ( 22080 10880 ) N ;
    - u_cell_7 sky130_fd_sc_hd__nand2_1 + PLACED ( 25760 10880 ) N ;
    - u_cell_8 sky130_fd_sc_hd__nand2_1 + PLACED ( 29440 10880 ) N ;
    - u_cell_9 sky130_fd_sc_hd__nand2_1 + PLACED ( 33120 10880 ) N ;
    - u_cell_10 sky130_fd_sc_hd__nand2_1 + PLACED ( 36800 10880 ) N ;
    - u_cell_11 sky130_fd_sc_hd__nand2_1 + PLACED ( 40480 10880 ) N ;
    - u_cell_12 sky130_fd_sc_hd__nand2_1 + PLACED ( 44160 10880 ) N ;
    - u_cell_13 sky130_fd_sc_hd__nand2_1 + PLACED ( 47840 10880 ) N ;
    - u_cell_14 sky130_fd_sc_hd__nand2_1 + PLACED ( 51520 10880 ) N ;
    - u_cell_15 sky130_fd_sc_hd__nand2_1 + PLACED ( 55200 10880 ) N ;
    - u_cell_16 sky130_fd_sc_hd__nand2_1 + PLACED ( 58880 10880 ) N ;
    - u_cell_17 sky130_fd_sc_hd__nand2_1 + PLACED ( 62560 10880 ) N ;
    - u_cell_18 sky130_fd_sc_hd__nand2_1 + PLACED ( 66240 10880 ) N ;
    - u_cell_19 sky130_fd_sc_hd__nand2_1 + PLACED ( 69920 10880 ) N ;
    - u_cell_20 sky130_fd_sc_hd__nand2_1 + PLACED ( 73600 10880 ) N ;
    - u_cell_21 sky130_fd_sc_hd__nand2_1 + PLACED ( 77280 10880 ) N ;
    - u_cell_22 sky130_fd_sc_hd__nand2_1 + PLACED ( 80960 10880 ) N ;
    - u_cell_23 sky130_fd_sc_hd__nand2_1 + PLACED ( 84640 10880 ) N ;
    - u_cell_24 sky130_fd_sc_hd__nand2_1 + PLACED ( 88320 10880 ) N ;
    - FILLER_0 sky130_fd_sc_hd__fill_1 + PLACED ( 0 13600 ) FS ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 920 13600 ) FS ;
END COMPONENTS
END DESIGN
