/FCREQ again in every turn/d
