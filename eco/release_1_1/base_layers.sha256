d8118e7abbd37319d9ecf41b518f03759d0a3ad0ce55c92b66f0064d3718d4c8  base
0744d0a3e558d2d893e602554690e2ca257fe19f52a5949feebd88c9bd478e03  short
