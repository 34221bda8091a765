/^SECTION paths hold end/d
