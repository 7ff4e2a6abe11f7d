VERSION 5.8 ;
DESIGN ringstop ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - scan_en_tree_1 BUFx4_ASAP7_75t_L + PLACED ( 10800 21600 ) N ;
    - scan_en_tree_2 BUFx4_ASAP7_75t_L + PLACED ( 54000 21600 ) FS ;
END COMPONENTS
END DESIGN
