659886d942352f20ed98abff213fc805184dd45be71f193e82a67476773e95aa  base
98cbacdf924b4b2af3980f08aac7708e1446ddd3a7104d32a1617727d099b52c  short
