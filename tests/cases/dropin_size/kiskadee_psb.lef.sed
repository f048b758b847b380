# Outline 330 um high
s/^\(  SIZE [0-9.]*\) BY [0-9.]* ;/\1 BY 330 ;/
