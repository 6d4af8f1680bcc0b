d8118e7abbd37319d9ecf41b518f03759d0a3ad0ce55c92b66f0064d3718d4c8  base
4cf09a902eec17a1768111cfb75403d00f9de0bd14d5560f6da9939d22bfb543  short
