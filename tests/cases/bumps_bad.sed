# moves the first feed point of the file off every strap of its net
0,/\["M9", \([0-9]\)/s//["M9", 1\1/
