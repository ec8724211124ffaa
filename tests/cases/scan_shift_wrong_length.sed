# chain 5 shifted length differs from the chain file
s/^\(    5  *\)\([0-9]*\)\(  *[0-9]*\)\(  *\)[0-9]*\(  *[a-z]*  *ok\)$/\1\2\3\4999\5/
