# The TT rising edge row is lost
/^TT\trise\t/d
