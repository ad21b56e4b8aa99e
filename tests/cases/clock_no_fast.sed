/^clock final fast:/d
