# the first scan data pin of the netlist is tied low, which cuts its chain at that link
0,/\.SCD(/s/\.SCD([^)]*)/.SCD(1'b0)/
