// Eight containments 2,400 cycles apart, each round home before the next
+spacing=2400
