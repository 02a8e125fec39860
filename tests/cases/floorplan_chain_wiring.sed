2{h;d}
3G
