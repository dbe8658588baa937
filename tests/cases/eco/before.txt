func slow setup 3.7 hold -10.2 slew 18 cap 0
func fast setup 120.0 hold -10.8 slew 4 cap 0
