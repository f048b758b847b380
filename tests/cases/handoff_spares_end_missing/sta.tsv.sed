# The first setup end renamed to an instance that the layout lacks
0,/^slack\tmax\tsetup\t/s/^\(slack\tmax\tsetup\t[^\t]*\t[^\t]*\t[^\t/]*\)\//\1_absent\//
