func slow setup -44.2 hold 8.2 slew 0 cap 0
func fast setup 110.0 hold 7.1 slew 0 cap 0
