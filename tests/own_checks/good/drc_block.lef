# A block outline for the self-test of checks/drc_inner_memories.py
VERSION 5.8 ;
MACRO rme_core
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 100 ;
END rme_core
END LIBRARY
