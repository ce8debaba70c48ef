# ------------------------------------------------------------------
# spoil.sed   the first meeting also names the top class
# ------------------------------------------------------------------

0,/meets a move of classes 01111110/s//meets a move of classes 11111110/
