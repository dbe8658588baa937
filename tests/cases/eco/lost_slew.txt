func slow setup 11.5 hold 11.8 slew 19 cap 0
func fast setup 118.0 hold 7.2 slew 0 cap 0
