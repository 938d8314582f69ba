# a via the technology does not define
0,/VIA45/s/VIA45/VIA99/
