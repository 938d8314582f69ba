# a marker on M4 beside the memories
$a M4.W.3 5.0 7.384 5.3 7.48
