# Cut the last field off the last row, as a write that stopped short
$ s/\t[^\t]*$//
