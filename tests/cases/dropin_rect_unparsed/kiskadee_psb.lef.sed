# A coordinate of clk that is no number
/^  PIN clk$/,/^  END clk$/s/RECT  \([0-9.]*\) /RECT  \1x /
