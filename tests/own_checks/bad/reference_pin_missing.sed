# a reference pin that is not in the design
s|{launch/CLK}|{nowhere/CLK}|
