d5d76316329f48e7e728a22bd5dc481617f902f5abbf69571aa18fb7efc51f46  6_final.def
