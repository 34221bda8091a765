0,/^PATH\tregister_register\tsetup\t1\t/s/^\(PATH\tregister_register\tsetup\t1\t[^\t]*\t\)[^\t]*/\1-1.000/
