# two reference pins for one clock
3s|{launch/CLK}|{capture/CLK}|
