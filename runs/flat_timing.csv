mode,corner,setup WNS ns,setup TNS ns,hold WNS ns,hold TNS ns,violating endpoints
func,slow,0.0125,0.0000,0.0232,0.0000,0
func,fast,0.1655,0.0000,0.0073,0.0000,0
mbist,slow,0.0125,0.0000,0.0232,0.0000,0
mbist,fast,0.1655,0.0000,0.0073,0.0000,0
shift,slow,3.2042,0.0000,0.0232,0.0000,0
shift,fast,3.5502,0.0000,0.0073,0.0000,0
capture,slow,3.2042,0.0000,0.0232,0.0000,0
capture,fast,3.5502,0.0000,0.0073,0.0000,0
