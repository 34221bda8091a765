s/^\(  PIN\|  END\) res_valid$/\1 res_valid_renamed/
