# APB error flag left without its reset value, so pslverr stays unknown
s/error_q <= 1'b1;/error_q <= error_q;/
