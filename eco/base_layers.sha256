d8118e7abbd37319d9ecf41b518f03759d0a3ad0ce55c92b66f0064d3718d4c8  base
bf4d9173f396dce9e9f48bcf8fa77f780440c1f59d50030b4511e48ef89fdbc6  short
