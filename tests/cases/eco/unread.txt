func slow setup 11.5 hold 11.8
