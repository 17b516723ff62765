# Delete the first sparse island's inverter and its tie net connection, in a copy of the base DEF
/^    - spare_s01_inv_1_1 /d
s/ ( spare_s01_inv_1_1 A )//

# Lower the declared component count by one, borrowing through trailing zeros
/^COMPONENTS [0-9][0-9]* ;$/{
    :zeros
    s/0\(_*\) ;$/_\1 ;/
    t zeros
    s/9\(_*\) ;$/8\1 ;/
    t borrowed
    s/8\(_*\) ;$/7\1 ;/
    t borrowed
    s/7\(_*\) ;$/6\1 ;/
    t borrowed
    s/6\(_*\) ;$/5\1 ;/
    t borrowed
    s/5\(_*\) ;$/4\1 ;/
    t borrowed
    s/4\(_*\) ;$/3\1 ;/
    t borrowed
    s/3\(_*\) ;$/2\1 ;/
    t borrowed
    s/2\(_*\) ;$/1\1 ;/
    t borrowed
    s/1\(_*\) ;$/0\1 ;/
    :borrowed
    s/_/9/g
}
