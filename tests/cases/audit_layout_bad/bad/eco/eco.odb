deliberate bad input of the cell audit: the ECO stage's database, beside its DEF
