# Die and pins of release 1.1, cut from final.def (sha256 356c7b12) by make pin-reference
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2174420 1406240 ) ;
PINS 262 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 740370 245 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 587180 ) N ;
    - in_data[10] + NET in_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 614380 ) N ;
    - in_data[11] + NET in_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 617100 ) N ;
    - in_data[12] + NET in_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 619820 ) N ;
    - in_data[13] + NET in_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 622540 ) N ;
    - in_data[14] + NET in_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 625260 ) N ;
    - in_data[15] + NET in_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 627980 ) N ;
    - in_data[16] + NET in_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 630700 ) N ;
    - in_data[17] + NET in_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 633420 ) N ;
    - in_data[18] + NET in_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 636140 ) N ;
    - in_data[19] + NET in_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 638860 ) N ;
    - in_data[1] + NET in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 589900 ) N ;
    - in_data[20] + NET in_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 641580 ) N ;
    - in_data[21] + NET in_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 644300 ) N ;
    - in_data[22] + NET in_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 647020 ) N ;
    - in_data[23] + NET in_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 649740 ) N ;
    - in_data[24] + NET in_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 652460 ) N ;
    - in_data[25] + NET in_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 655180 ) N ;
    - in_data[26] + NET in_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 657900 ) N ;
    - in_data[27] + NET in_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 660620 ) N ;
    - in_data[28] + NET in_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 663340 ) N ;
    - in_data[29] + NET in_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 666060 ) N ;
    - in_data[2] + NET in_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 592620 ) N ;
    - in_data[30] + NET in_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 668780 ) N ;
    - in_data[31] + NET in_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 671500 ) N ;
    - in_data[32] + NET in_data[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 679660 ) N ;
    - in_data[33] + NET in_data[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 682380 ) N ;
    - in_data[34] + NET in_data[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 685100 ) N ;
    - in_data[35] + NET in_data[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 687820 ) N ;
    - in_data[36] + NET in_data[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 690540 ) N ;
    - in_data[37] + NET in_data[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 693260 ) N ;
    - in_data[38] + NET in_data[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 695980 ) N ;
    - in_data[39] + NET in_data[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 698700 ) N ;
    - in_data[3] + NET in_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 595340 ) N ;
    - in_data[40] + NET in_data[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 701420 ) N ;
    - in_data[41] + NET in_data[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 704140 ) N ;
    - in_data[42] + NET in_data[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 706860 ) N ;
    - in_data[43] + NET in_data[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 709580 ) N ;
    - in_data[44] + NET in_data[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 712300 ) N ;
    - in_data[45] + NET in_data[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 715020 ) N ;
    - in_data[46] + NET in_data[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 717740 ) N ;
    - in_data[47] + NET in_data[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 720460 ) N ;
    - in_data[48] + NET in_data[48] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 723180 ) N ;
    - in_data[49] + NET in_data[49] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 725900 ) N ;
    - in_data[4] + NET in_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 598060 ) N ;
    - in_data[50] + NET in_data[50] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 728620 ) N ;
    - in_data[51] + NET in_data[51] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 731340 ) N ;
    - in_data[52] + NET in_data[52] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 734060 ) N ;
    - in_data[53] + NET in_data[53] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 736780 ) N ;
    - in_data[54] + NET in_data[54] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 739500 ) N ;
    - in_data[55] + NET in_data[55] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 742220 ) N ;
    - in_data[56] + NET in_data[56] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 744940 ) N ;
    - in_data[57] + NET in_data[57] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 747660 ) N ;
    - in_data[58] + NET in_data[58] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 750380 ) N ;
    - in_data[59] + NET in_data[59] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 753100 ) N ;
    - in_data[5] + NET in_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 600780 ) N ;
    - in_data[60] + NET in_data[60] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 755820 ) N ;
    - in_data[61] + NET in_data[61] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 758540 ) N ;
    - in_data[62] + NET in_data[62] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 761260 ) N ;
    - in_data[63] + NET in_data[63] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 763980 ) N ;
    - in_data[6] + NET in_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 603500 ) N ;
    - in_data[7] + NET in_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 606220 ) N ;
    - in_data[8] + NET in_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 608940 ) N ;
    - in_data[9] + NET in_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 611660 ) N ;
    - in_header + NET in_header + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 676940 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 674220 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 587180 ) N ;
    - out_data[10] + NET out_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 614380 ) N ;
    - out_data[11] + NET out_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 617100 ) N ;
    - out_data[12] + NET out_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 619820 ) N ;
    - out_data[13] + NET out_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 622540 ) N ;
    - out_data[14] + NET out_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 625260 ) N ;
    - out_data[15] + NET out_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 627980 ) N ;
    - out_data[16] + NET out_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 630700 ) N ;
    - out_data[17] + NET out_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 633420 ) N ;
    - out_data[18] + NET out_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 636140 ) N ;
    - out_data[19] + NET out_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 638860 ) N ;
    - out_data[1] + NET out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 589900 ) N ;
    - out_data[20] + NET out_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 641580 ) N ;
    - out_data[21] + NET out_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 644300 ) N ;
    - out_data[22] + NET out_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 647020 ) N ;
    - out_data[23] + NET out_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 649740 ) N ;
    - out_data[24] + NET out_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 652460 ) N ;
    - out_data[25] + NET out_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 655180 ) N ;
    - out_data[26] + NET out_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 657900 ) N ;
    - out_data[27] + NET out_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 660620 ) N ;
    - out_data[28] + NET out_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 663340 ) N ;
    - out_data[29] + NET out_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 666060 ) N ;
    - out_data[2] + NET out_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 592620 ) N ;
    - out_data[30] + NET out_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 668780 ) N ;
    - out_data[31] + NET out_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 671500 ) N ;
    - out_data[32] + NET out_data[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 679660 ) N ;
    - out_data[33] + NET out_data[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 682380 ) N ;
    - out_data[34] + NET out_data[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 685100 ) N ;
    - out_data[35] + NET out_data[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 687820 ) N ;
    - out_data[36] + NET out_data[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 690540 ) N ;
    - out_data[37] + NET out_data[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 693260 ) N ;
    - out_data[38] + NET out_data[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 695980 ) N ;
    - out_data[39] + NET out_data[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 698700 ) N ;
    - out_data[3] + NET out_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 595340 ) N ;
    - out_data[40] + NET out_data[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 701420 ) N ;
    - out_data[41] + NET out_data[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 704140 ) N ;
    - out_data[42] + NET out_data[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 706860 ) N ;
    - out_data[43] + NET out_data[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 709580 ) N ;
    - out_data[44] + NET out_data[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 712300 ) N ;
    - out_data[45] + NET out_data[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 715020 ) N ;
    - out_data[46] + NET out_data[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 717740 ) N ;
    - out_data[47] + NET out_data[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 720460 ) N ;
    - out_data[48] + NET out_data[48] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 723180 ) N ;
    - out_data[49] + NET out_data[49] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 725900 ) N ;
    - out_data[4] + NET out_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 598060 ) N ;
    - out_data[50] + NET out_data[50] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 728620 ) N ;
    - out_data[51] + NET out_data[51] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 731340 ) N ;
    - out_data[52] + NET out_data[52] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 734060 ) N ;
    - out_data[53] + NET out_data[53] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 736780 ) N ;
    - out_data[54] + NET out_data[54] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 739500 ) N ;
    - out_data[55] + NET out_data[55] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 742220 ) N ;
    - out_data[56] + NET out_data[56] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 744940 ) N ;
    - out_data[57] + NET out_data[57] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 747660 ) N ;
    - out_data[58] + NET out_data[58] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 750380 ) N ;
    - out_data[59] + NET out_data[59] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 753100 ) N ;
    - out_data[5] + NET out_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 600780 ) N ;
    - out_data[60] + NET out_data[60] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 755820 ) N ;
    - out_data[61] + NET out_data[61] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 758540 ) N ;
    - out_data[62] + NET out_data[62] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 761260 ) N ;
    - out_data[63] + NET out_data[63] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 763980 ) N ;
    - out_data[6] + NET out_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 603500 ) N ;
    - out_data[7] + NET out_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 606220 ) N ;
    - out_data[8] + NET out_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 608940 ) N ;
    - out_data[9] + NET out_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 611660 ) N ;
    - out_header + NET out_header + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 676940 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2174020 674220 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 738530 245 ) N ;
    - s_axi_aclk + NET s_axi_aclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 742210 245 ) N ;
    - s_axi_araddr[0] + NET s_axi_araddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 715070 1405995 ) N ;
    - s_axi_araddr[10] + NET s_axi_araddr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 724270 1405995 ) N ;
    - s_axi_araddr[11] + NET s_axi_araddr[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 725190 1405995 ) N ;
    - s_axi_araddr[1] + NET s_axi_araddr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 715990 1405995 ) N ;
    - s_axi_araddr[2] + NET s_axi_araddr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 716910 1405995 ) N ;
    - s_axi_araddr[3] + NET s_axi_araddr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 717830 1405995 ) N ;
    - s_axi_araddr[4] + NET s_axi_araddr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 718750 1405995 ) N ;
    - s_axi_araddr[5] + NET s_axi_araddr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 719670 1405995 ) N ;
    - s_axi_araddr[6] + NET s_axi_araddr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 720590 1405995 ) N ;
    - s_axi_araddr[7] + NET s_axi_araddr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 721510 1405995 ) N ;
    - s_axi_araddr[8] + NET s_axi_araddr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 722430 1405995 ) N ;
    - s_axi_araddr[9] + NET s_axi_araddr[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 723350 1405995 ) N ;
    - s_axi_aresetn + NET s_axi_aresetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 744050 245 ) N ;
    - s_axi_arready + NET s_axi_arready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 714150 1405995 ) N ;
    - s_axi_arvalid + NET s_axi_arvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 713230 1405995 ) N ;
    - s_axi_awaddr[0] + NET s_axi_awaddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 663550 1405995 ) N ;
    - s_axi_awaddr[10] + NET s_axi_awaddr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 672750 1405995 ) N ;
    - s_axi_awaddr[11] + NET s_axi_awaddr[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 673670 1405995 ) N ;
    - s_axi_awaddr[1] + NET s_axi_awaddr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 664470 1405995 ) N ;
    - s_axi_awaddr[2] + NET s_axi_awaddr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 665390 1405995 ) N ;
    - s_axi_awaddr[3] + NET s_axi_awaddr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 666310 1405995 ) N ;
    - s_axi_awaddr[4] + NET s_axi_awaddr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 667230 1405995 ) N ;
    - s_axi_awaddr[5] + NET s_axi_awaddr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 668150 1405995 ) N ;
    - s_axi_awaddr[6] + NET s_axi_awaddr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 669070 1405995 ) N ;
    - s_axi_awaddr[7] + NET s_axi_awaddr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 669990 1405995 ) N ;
    - s_axi_awaddr[8] + NET s_axi_awaddr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 670910 1405995 ) N ;
    - s_axi_awaddr[9] + NET s_axi_awaddr[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 671830 1405995 ) N ;
    - s_axi_awready + NET s_axi_awready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 662630 1405995 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 661710 1405995 ) N ;
    - s_axi_bready + NET s_axi_bready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 710470 1405995 ) N ;
    - s_axi_bresp[0] + NET s_axi_bresp[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 711390 1405995 ) N ;
    - s_axi_bresp[1] + NET s_axi_bresp[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 712310 1405995 ) N ;
    - s_axi_bvalid + NET s_axi_bvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 709550 1405995 ) N ;
    - s_axi_rdata[0] + NET s_axi_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 727950 1405995 ) N ;
    - s_axi_rdata[10] + NET s_axi_rdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 737150 1405995 ) N ;
    - s_axi_rdata[11] + NET s_axi_rdata[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 738070 1405995 ) N ;
    - s_axi_rdata[12] + NET s_axi_rdata[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 738990 1405995 ) N ;
    - s_axi_rdata[13] + NET s_axi_rdata[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 739910 1405995 ) N ;
    - s_axi_rdata[14] + NET s_axi_rdata[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 740830 1405995 ) N ;
    - s_axi_rdata[15] + NET s_axi_rdata[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 741750 1405995 ) N ;
    - s_axi_rdata[16] + NET s_axi_rdata[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 742670 1405995 ) N ;
    - s_axi_rdata[17] + NET s_axi_rdata[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 743590 1405995 ) N ;
    - s_axi_rdata[18] + NET s_axi_rdata[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 744510 1405995 ) N ;
    - s_axi_rdata[19] + NET s_axi_rdata[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 745430 1405995 ) N ;
    - s_axi_rdata[1] + NET s_axi_rdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 728870 1405995 ) N ;
    - s_axi_rdata[20] + NET s_axi_rdata[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 746350 1405995 ) N ;
    - s_axi_rdata[21] + NET s_axi_rdata[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 747270 1405995 ) N ;
    - s_axi_rdata[22] + NET s_axi_rdata[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 748190 1405995 ) N ;
    - s_axi_rdata[23] + NET s_axi_rdata[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 749110 1405995 ) N ;
    - s_axi_rdata[24] + NET s_axi_rdata[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 750030 1405995 ) N ;
    - s_axi_rdata[25] + NET s_axi_rdata[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 750950 1405995 ) N ;
    - s_axi_rdata[26] + NET s_axi_rdata[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 751870 1405995 ) N ;
    - s_axi_rdata[27] + NET s_axi_rdata[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 752790 1405995 ) N ;
    - s_axi_rdata[28] + NET s_axi_rdata[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 753710 1405995 ) N ;
    - s_axi_rdata[29] + NET s_axi_rdata[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 754630 1405995 ) N ;
    - s_axi_rdata[2] + NET s_axi_rdata[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 729790 1405995 ) N ;
    - s_axi_rdata[30] + NET s_axi_rdata[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 755550 1405995 ) N ;
    - s_axi_rdata[31] + NET s_axi_rdata[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 756470 1405995 ) N ;
    - s_axi_rdata[3] + NET s_axi_rdata[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 730710 1405995 ) N ;
    - s_axi_rdata[4] + NET s_axi_rdata[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 731630 1405995 ) N ;
    - s_axi_rdata[5] + NET s_axi_rdata[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 732550 1405995 ) N ;
    - s_axi_rdata[6] + NET s_axi_rdata[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 733470 1405995 ) N ;
    - s_axi_rdata[7] + NET s_axi_rdata[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 734390 1405995 ) N ;
    - s_axi_rdata[8] + NET s_axi_rdata[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 735310 1405995 ) N ;
    - s_axi_rdata[9] + NET s_axi_rdata[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 736230 1405995 ) N ;
    - s_axi_rready + NET s_axi_rready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 727030 1405995 ) N ;
    - s_axi_rresp[0] + NET s_axi_rresp[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 757390 1405995 ) N ;
    - s_axi_rresp[1] + NET s_axi_rresp[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 758310 1405995 ) N ;
    - s_axi_rvalid + NET s_axi_rvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 726110 1405995 ) N ;
    - s_axi_wdata[0] + NET s_axi_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 676430 1405995 ) N ;
    - s_axi_wdata[10] + NET s_axi_wdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 685630 1405995 ) N ;
    - s_axi_wdata[11] + NET s_axi_wdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 686550 1405995 ) N ;
    - s_axi_wdata[12] + NET s_axi_wdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 687470 1405995 ) N ;
    - s_axi_wdata[13] + NET s_axi_wdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 688390 1405995 ) N ;
    - s_axi_wdata[14] + NET s_axi_wdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 689310 1405995 ) N ;
    - s_axi_wdata[15] + NET s_axi_wdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 690230 1405995 ) N ;
    - s_axi_wdata[16] + NET s_axi_wdata[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 691150 1405995 ) N ;
    - s_axi_wdata[17] + NET s_axi_wdata[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 692070 1405995 ) N ;
    - s_axi_wdata[18] + NET s_axi_wdata[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 692990 1405995 ) N ;
    - s_axi_wdata[19] + NET s_axi_wdata[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 693910 1405995 ) N ;
    - s_axi_wdata[1] + NET s_axi_wdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 677350 1405995 ) N ;
    - s_axi_wdata[20] + NET s_axi_wdata[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 694830 1405995 ) N ;
    - s_axi_wdata[21] + NET s_axi_wdata[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 695750 1405995 ) N ;
    - s_axi_wdata[22] + NET s_axi_wdata[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 696670 1405995 ) N ;
    - s_axi_wdata[23] + NET s_axi_wdata[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 697590 1405995 ) N ;
    - s_axi_wdata[24] + NET s_axi_wdata[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 698510 1405995 ) N ;
    - s_axi_wdata[25] + NET s_axi_wdata[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 699430 1405995 ) N ;
    - s_axi_wdata[26] + NET s_axi_wdata[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 700350 1405995 ) N ;
    - s_axi_wdata[27] + NET s_axi_wdata[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 701270 1405995 ) N ;
    - s_axi_wdata[28] + NET s_axi_wdata[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 702190 1405995 ) N ;
    - s_axi_wdata[29] + NET s_axi_wdata[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 703110 1405995 ) N ;
    - s_axi_wdata[2] + NET s_axi_wdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 678270 1405995 ) N ;
    - s_axi_wdata[30] + NET s_axi_wdata[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 704030 1405995 ) N ;
    - s_axi_wdata[31] + NET s_axi_wdata[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 704950 1405995 ) N ;
    - s_axi_wdata[3] + NET s_axi_wdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 679190 1405995 ) N ;
    - s_axi_wdata[4] + NET s_axi_wdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 680110 1405995 ) N ;
    - s_axi_wdata[5] + NET s_axi_wdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 681030 1405995 ) N ;
    - s_axi_wdata[6] + NET s_axi_wdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 681950 1405995 ) N ;
    - s_axi_wdata[7] + NET s_axi_wdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 682870 1405995 ) N ;
    - s_axi_wdata[8] + NET s_axi_wdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 683790 1405995 ) N ;
    - s_axi_wdata[9] + NET s_axi_wdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 684710 1405995 ) N ;
    - s_axi_wready + NET s_axi_wready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 675510 1405995 ) N ;
    - s_axi_wstrb[0] + NET s_axi_wstrb[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 705870 1405995 ) N ;
    - s_axi_wstrb[1] + NET s_axi_wstrb[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 706790 1405995 ) N ;
    - s_axi_wstrb[2] + NET s_axi_wstrb[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 707710 1405995 ) N ;
    - s_axi_wstrb[3] + NET s_axi_wstrb[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 708630 1405995 ) N ;
    - s_axi_wvalid + NET s_axi_wvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 674590 1405995 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 736690 245 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 721970 245 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 723810 245 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 725650 245 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 727490 245 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 729330 245 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 731170 245 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 733010 245 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 734850 245 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 745890 245 ) N ;
    - scan_out[0] + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 747730 245 ) N ;
    - scan_out[1] + NET scan_out_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 749570 245 ) N ;
    - scan_out[2] + NET scan_out_2 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 751410 245 ) N ;
    - scan_out[3] + NET scan_out_3 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 753250 245 ) N ;
    - scan_out[4] + NET scan_out_4 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 755090 245 ) N ;
    - scan_out[5] + NET scan_out_5 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 756930 245 ) N ;
    - scan_out[6] + NET scan_out_6 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 758770 245 ) N ;
    - scan_out[7] + NET scan_out_7 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 760610 245 ) N ;
    - vccd1 + NET vccd1 + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -800 -1600 ) ( 800 1600 )
        + LAYER met5 ( -2173620 -1600 ) ( -2172020 1600 )
        + LAYER met5 ( -2173620 -1600 ) ( 800 1600 )
        + LAYER met5 ( -800 -181600 ) ( 800 -178400 )
        + LAYER met5 ( -2173620 -181600 ) ( -2172020 -178400 )
        + LAYER met5 ( -2173620 -181600 ) ( 800 -178400 )
        + LAYER met5 ( -800 -361600 ) ( 800 -358400 )
        + LAYER met5 ( -2173620 -361600 ) ( -2172020 -358400 )
        + LAYER met5 ( -2173620 -361600 ) ( 800 -358400 )
        + LAYER met5 ( -800 -541600 ) ( 800 -538400 )
        + LAYER met5 ( -2173620 -541600 ) ( -2172020 -538400 )
        + LAYER met5 ( -2173620 -541600 ) ( 800 -538400 )
        + LAYER met5 ( -800 -721600 ) ( 800 -718400 )
        + LAYER met5 ( -2173620 -721600 ) ( -2172020 -718400 )
        + LAYER met5 ( -2173620 -721600 ) ( 800 -718400 )
        + LAYER met5 ( -800 -901600 ) ( 800 -898400 )
        + LAYER met5 ( -2173620 -901600 ) ( -2172020 -898400 )
        + LAYER met5 ( -2173620 -901600 ) ( 800 -898400 )
        + LAYER met5 ( -800 -1081600 ) ( 800 -1078400 )
        + LAYER met5 ( -2173620 -1081600 ) ( -2172020 -1078400 )
        + LAYER met5 ( -2173620 -1081600 ) ( 800 -1078400 )
        + LAYER met5 ( -800 -1261600 ) ( 800 -1258400 )
        + LAYER met5 ( -2173620 -1261600 ) ( -2172020 -1258400 )
        + LAYER met5 ( -2173620 -1261600 ) ( 800 -1258400 )
        + FIXED ( 2173620 1346700 ) N ;
    - vssd1 + NET vssd1 + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( -800 -1600 ) ( 800 1600 )
        + LAYER met5 ( -2173620 -1600 ) ( -2172020 1600 )
        + LAYER met5 ( -2173620 -1600 ) ( 800 1600 )
        + LAYER met5 ( -800 -181600 ) ( 800 -178400 )
        + LAYER met5 ( -2173620 -181600 ) ( -2172020 -178400 )
        + LAYER met5 ( -2173620 -181600 ) ( 800 -178400 )
        + LAYER met5 ( -800 -361600 ) ( 800 -358400 )
        + LAYER met5 ( -2173620 -361600 ) ( -2172020 -358400 )
        + LAYER met5 ( -2173620 -361600 ) ( 800 -358400 )
        + LAYER met5 ( -800 -541600 ) ( 800 -538400 )
        + LAYER met5 ( -2173620 -541600 ) ( -2172020 -538400 )
        + LAYER met5 ( -2173620 -541600 ) ( 800 -538400 )
        + LAYER met5 ( -800 -721600 ) ( 800 -718400 )
        + LAYER met5 ( -2173620 -721600 ) ( -2172020 -718400 )
        + LAYER met5 ( -2173620 -721600 ) ( 800 -718400 )
        + LAYER met5 ( -800 -901600 ) ( 800 -898400 )
        + LAYER met5 ( -2173620 -901600 ) ( -2172020 -898400 )
        + LAYER met5 ( -2173620 -901600 ) ( 800 -898400 )
        + LAYER met5 ( -800 -1081600 ) ( 800 -1078400 )
        + LAYER met5 ( -2173620 -1081600 ) ( -2172020 -1078400 )
        + LAYER met5 ( -2173620 -1081600 ) ( 800 -1078400 )
        + LAYER met5 ( -800 -1261600 ) ( 800 -1258400 )
        + LAYER met5 ( -2173620 -1261600 ) ( -2172020 -1258400 )
        + LAYER met5 ( -2173620 -1261600 ) ( 800 -1258400 )
        + FIXED ( 2173620 1353500 ) N ;
END PINS
END DESIGN
