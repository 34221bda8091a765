/^SECTION paths reset removal end/d
