# The earliest register takes the falling edge at SS 25 ps after release 1.0's
/^SS\tfall\t/s/\t[0-9.]*\t/\t230.86\t/
