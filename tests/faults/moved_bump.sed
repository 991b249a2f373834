# Move the first feed point of the bump plan 100 um east
0,/\["M9", /s/\["M9", \([0-9.]*\), /["M9", 1\1, /
